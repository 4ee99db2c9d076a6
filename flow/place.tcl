source [file dirname [info script]]/setup.tcl
load_stage 3_1_stitch

# global placement, timed with ideal clocks
global_placement -timing_driven -density $place_density -random_seed $place_seed

# port buffers and electrical repair
# Ports under case analysis get no port buffer and keep all their loads through repair, which left scan_en
# driving its scan flops from a thin tree. The test ports are freed until the placement is legal.
unset_case_analysis [get_ports [dict keys $test_port_values]]
estimate_parasitics -placement
buffer_ports -inputs -outputs
dict for {port value} $test_port_values {
  set_case_analysis $value [get_ports $port]
}
electrical_repair

# legalization
detailed_placement
optimize_mirroring

# Legalization and mirroring stretch a few nets past their slew limit, so repair runs once more.
estimate_parasitics -placement
electrical_repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing at SS
set report_file $build_dir/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format summary > $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format summary >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]

# congestion after a global route
set congestion_file $build_dir/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file
set overflow 0
set congestion [open $congestion_file]
foreach {match excess} [regexp -all -inline {congestion:(\d+)} [read $congestion]] {
  incr overflow $excess
}
close $congestion

set summary [open $build_dir/place_summary.txt w]
puts $summary [format "wns_ps %.1f" $setup_wns]
puts $summary [format "tns_ps %.1f" $setup_tns]
puts $summary [format "hold_ps %.1f" $hold_wns]
puts $summary "overflow $overflow"
close $summary
cell_summary $build_dir/place_summary.txt
puts [exec cat $build_dir/place_summary.txt]

save_stage 3_place
