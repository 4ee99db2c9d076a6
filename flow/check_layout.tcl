source [file dirname [info script]]/setup.tcl

# figures of the routed layout in one mode, judged by check_layout.py
set mode $::env(CHECK_MODE)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/6_final.odb"}]
read_corners {SS SS TT TT FF FF}
read_db $database
set ::clock_tree_built 1

puts "== constraints begin"
read_constraints
puts "== constraints end"

# unread inputs
# An input port that drives nothing shows up among the unconstrained endpoints, and the structure check
# of sign-off judges it, so it is named here to be told apart.
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    puts "UNREAD [$bterm getName]"
  }
}

puts "== unconstrained begin"
check_setup -verbose -unconstrained_endpoints
puts "== unconstrained end"

# macros
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "MACRO $name not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MACRO $name outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "MACRO $name turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "MACRO $name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "MACRO $name overlaps [$other getName]"
      }
    }
  }
}
puts "MACROS [llength $macros]"

# supplies
set supply_pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
    }
  }
}
puts "SUPPLY_PINS $supply_pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "SUPPLY grid $net: [string map {\n { }} $message]"
  }
}

# unrouted nets
set routed 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "UNROUTED [$net getName]"
  } else {
    incr routed
  }
}
puts "ROUTED $routed"

# slack on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  foreach {kind delay} {setup max hold min} {
    puts [format "SLACK %s/%s/%s %.1f" $kind $mode $corner [worst_slack -corner $corner -$delay]]
  }
}
