set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads
file mkdir $out

# libraries
# the first library sets the units and LVT comes first, so flops and clock buffers are LVT. The macros' views come last.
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

# cells
# every flop must have a scan twin for the swap after the floorplan, so only DFFHQN in LVT is left. Latches, scan flops and
# clock gates other than the one the RTL names are barred too. The kit's own xp33 and other drives stay in use.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_R

# registers
# registers keep their RTL names and polarity, and constant or equal ones stay, so that equivalence pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# design
read_rtl -top awa -ignore_assertions $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# estimate
# port budgets count from the mean clock arrival at the registers, so the clocks reach the registers with no latency here.
set_clock_latency 0 [all_clocks]

# synthesis
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/awa.v
write_hints $out/hints
write_reference $out/reference.v
write_register_record $out/registers.tsv

# cell counts
# logic cells leave out buffers and ties. SLVT is counted over the standard cells, macros aside.
set area 0.0
set counts [dict create total 0 macros 0 buffers 0 ties 0 flops 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(BUF|HB)} $master]} { dict incr counts buffers }
  if {[string match TIE* $master]} { dict incr counts ties }
  if {[string match DFF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
  dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set logic [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out/summary.txt w]
puts $summary "cells [dict get $counts total]"
puts $summary "macros [dict get $counts macros]"
puts $summary "standard_cells $standard"
puts $summary "logic_cells $logic"
foreach key {buffers ties flops clock_gates LVT RVT SLVT} {
  puts $summary "$key [dict get $counts $key]"
}
puts $summary [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts SLVT] / $standard}]]
puts $summary [format "area_um2 %.1f" $area]
close $summary

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
