source [file dirname [info script]]/setup.tcl

# A report, not a check: each SRAM clock pin's gate, its distance from the pin, the clock arrival at the pin at
# SS, and the setup slack at SS and hold slack at FF of the gate's enable beside those of the macro enable that it
# copies. The gated clock adds no path, so the enable's slack at the gate must stay near the macro pin's.
read_corners {SS SS FF FF}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_constraints
read_spef -corner SS $::env(REPORT_SPEF)
read_spef -corner FF $::env(REPORT_SPEF)

proc pin_slack_at {pin kind corner} {
  set path [lindex [find_timing_paths -through $pin -path_delay $kind -corner $corner] 0]
  if {$path eq ""} {
    return NaN
  }
  return [get_property $path slack]
}

proc late_clock {pin} {
  set latest NaN
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ SS \S+ clk \^ } [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "NaN" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

set enable_pins {rclk ren_in wclk wen_in clk ce_in}
puts [format "%-44s %-6s %-20s %7s %8s %8s %8s %8s %8s" macro pin gate distance "gate su" "pin su" "gate ho" "pin ho" arrival]
set worst_setup 1e9
set worst_hold 1e9
set farthest 0
set count 0
sta::worst_slack_cmd max
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {clock enable} $enable_pins {
    set clock_pin [$inst findITerm $clock]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set gate [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set distance [microns [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]]
    set macro_name [string map {\\ {}} [$inst getName]]
    set gate_enable [get_pins [$gate getName]/ENA]
    set macro_enable [get_pins $macro_name/$enable]
    set gate_setup [pin_slack_at $gate_enable max SS]
    set pin_setup [pin_slack_at $macro_enable max SS]
    set gate_hold [pin_slack_at $gate_enable min FF]
    set pin_hold [pin_slack_at $macro_enable min FF]
    set arrival [late_clock [get_pins $macro_name/$clock]]
    puts [format "%-44s %-6s %-20s %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $macro_name $clock [[$gate getMaster] getName] \
      $distance $gate_setup $pin_setup $gate_hold $pin_hold $arrival]
    set worst_setup [expr {min($worst_setup, $gate_setup)}]
    set worst_hold [expr {min($worst_hold, $gate_hold)}]
    set farthest [expr {max($farthest, $distance)}]
    incr count
  }
}
puts [format "GATES %d worst enable setup at SS %.1f ps, worst enable hold at FF %.1f ps, farthest gate %.1f um from its pin" \
  $count $worst_setup $worst_hold $farthest]
