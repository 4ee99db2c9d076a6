source [file dirname [info script]]/setup.tcl

# slow and fast libraries
read_corners $corner_libraries
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
set_layers

# trunk and h-tree on M6 and M7
# Clock nets that reach no register or macro pin take the clock layer range, which puts the trunk, the
# H-tree and the upper levels of the regional trees on M6 and M7. The leaf nets stay on the signal layers.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $cts_trunk_layers

# M5 kept off the macros' pin edges
# The SRAM pins are small M4 squares on the macro's edge. In R0 an M5 track runs right over them, and the
# router then enters them by a via whose M4 enclosure reaches into the macro's obstruction (about 2,300
# spacing and short markers on the first route). A thin M5 blockage along each pin edge leaves them to M4
# from the logic side, as in MY.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create [block] $m5 [expr {$edge - [dbu 0.06]}] [$box yMin] [expr {$edge + [dbu 0.06]}] [$box yMax]
}

# Capacity in the report is net of the layer adjustment and rounded down, so the real tracks are
# counted back from it as the most that round down to the reported figure.
proc overflow_of {file} {
  global routing_adjustment
  set adjusted 0
  set real 0
  set report [open $file]
  foreach {match capacity usage excess} [regexp -all -inline {capacity:(\d+) usage:(\d+) congestion:(\d+)} [read $report]] {
    incr adjusted $excess
    incr real [expr {max(0, $usage - (int(ceil(($capacity + 1) / (1.0 - $routing_adjustment) - 1e-6)) - 1))}]
  }
  close $report
  return [list $adjusted $real]
}

# global route
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
timing_summary $build_dir/route_global_before.txt

# repair on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_rule fast $hold_margin {estimate_parasitics -global_routing}
electrical_repair
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

set report_file $build_dir/route_global_timing.txt
report_clock_skew -digits 1 > $report_file
report_checks -path_delay max -group_path_count 10 -format summary >> $report_file
report_checks -path_delay min -group_path_count 10 -format summary >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
timing_summary $build_dir/route_global.txt
lassign [overflow_of $build_dir/route_congestion.rpt] adjusted overflow
set summary [open $build_dir/route_global.txt a]
puts $summary "overflow $overflow"
puts $summary "over_adjusted $adjusted"
close $summary
puts [exec cat $build_dir/route_global_before.txt $build_dir/route_global.txt]
if {$overflow > 0} {
  error "global route left $overflow tracks of overflow beyond the real tracks"
}
save_stage 5_1_grt

# The kit's LEF has no antenna rules, so there is no antenna repair on the global routes.

# detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/route_drc.rpt -verbose 1

# repair on extracted wires
# Hold on the global routes read about 15 ps better than on the first extracted route (scan inputs and
# SRAM inputs), so hold is repaired again once the wires are real, and the rule then moves what that put in.
repair_extracted $setup_margin $routed_hold_margin $platform_dir/rcx_patterns.rules
repair_hold_on_wires $routed_hold_margin $platform_dir/rcx_patterns.rules route_hold

detailed_route -check_only -output_drc $build_dir/route_drc_check.rpt
set report [open $build_dir/route_drc_check.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
set wiring_faults [wiring_faults]

timing_summary $build_dir/route_summary.txt
set summary [open $build_dir/route_summary.txt a]
puts $summary "drc $violations"
puts $summary "wiring_faults $wiring_faults"
close $summary
puts [exec cat $build_dir/route_summary.txt]

save_stage 5_route
