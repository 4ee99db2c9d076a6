source [file dirname [info script]]/setup.tcl

# slow and fast libraries
read_corners $corner_libraries
read_db $build_dir/5_2_clock_slew.odb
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

timing_summary $build_dir/final_summary.txt
cell_summary $build_dir/final_summary.txt
puts [exec cat $build_dir/final_summary.txt]
