set out $env(SYNTH_DIR)

# libraries
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# design
read_verilog $out/awa.v
link_design awa
read_sdc constraints/func.sdc

# wide nets
# synthesis leaves the buffering of wide nets to layout, so they are buffered here before timing. There are no wires yet.
repair_design -pre_placement

# endpoints by unit
set units [dict create]
set ranked {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$end slack]]
  set pins [[$end path] pins]
  set finish [get_full_name [lindex $pins 0]]
  set data [lmap pin $pins { if {[sta::is_clock $pin]} continue; set pin }]
  set start [get_full_name [lindex $data end]]
  set unit [lindex [split $finish ./] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  if {[string match {clockgate$*} $unit]} {
    set unit "clock gates"
  } elseif {![string match u_* $unit]} {
    set unit ports
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create endpoints 0 failing 0 worst $slack start $start finish $finish]
  }
  dict set units $unit endpoints [expr {[dict get $units $unit endpoints] + 1}]
  if {$slack < 0} {
    dict set units $unit failing [expr {[dict get $units $unit failing] + 1}]
  }
  lappend ranked [list $slack $start $finish]
}

set report [open $out/paths.txt w]
puts $report "Setup at SS after synthesis, func mode, ideal clocks, no wires; wide nets buffered by repair_design."
puts $report "Worst slack and failing endpoints by unit of the endpoint (ps)."
puts $report ""
puts $report [format "%-12s %9s %8s %9s  %s" unit endpoints failing worst "startpoint -> endpoint"]
foreach unit [lsort -command {apply {{a b} {
  upvar units units
  expr {[dict get $units $a worst] < [dict get $units $b worst] ? -1 : 1}
}}} [dict keys $units]] {
  dict with units $unit {
    puts $report [format "%-12s %9d %8d %9.1f  %s -> %s" $unit $endpoints $failing $worst $start $finish]
  }
}
puts $report ""
puts $report "Worst endpoints (ps)"
puts $report ""
foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
  lassign $entry slack start finish
  puts $report [format "%9.1f  %s -> %s" $slack $start $finish]
}
puts $report ""
puts $report "Worst path of each unit"
puts $report ""
close $report

dict for {unit facts} $units {
  set start [dict get $facts start]
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_cells [file dirname $start]]}]
  report_checks -path_delay max -from $from -to [dict get $facts finish] -fields {fanout cap slew} -digits 1 >> $out/paths.txt
}
report_worst_slack -max -digits 1 >> $out/paths.txt
report_tns -digits 1 >> $out/paths.txt
