source [file dirname [info script]]/setup.tcl

# slow and fast libraries
define_corners {*}[dict keys $corner_libraries]
dict for {corner tag} $corner_libraries {
  foreach flavor $vt_flavors {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_layers

# fill every row
filler_placement $filler_masters
global_connect
check_placement -verbose

# The DEF goes out before extraction, because extraction drops the router's patches.
save_stage 6_final

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report_file $build_dir/final_timing.txt
report_clock_skew -digits 1 > $report_file
foreach corner [dict keys $corner_libraries] {
  set stream [open $report_file a]
  puts $stream "corner $corner"
  close $stream
  report_checks -corner $corner -path_delay max -group_path_count 10 -format summary >> $report_file
  report_checks -corner $corner -path_delay min -group_path_count 10 -format summary >> $report_file
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary [open $build_dir/final_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
puts [exec cat $build_dir/final_summary.txt]
