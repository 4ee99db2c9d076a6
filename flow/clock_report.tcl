source [file dirname [info script]]/setup.tcl

# typical corner as well, for the report
set def_file [load_layout_def]

# bounds, which the environment can tighten for a self-test
foreach {name variable} {CLOCK_SKEW_MAX clock_skew_max CLOCK_INSERTION_MAX clock_insertion_max} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# every register and macro clock pin that the tree of clk reaches through buffers and clock gates; the bank
# register files' write clock pins are no clock pins to all_registers, so the tree is walked instead
set clock_pins [lindex [clock_tree_pins clk] 1]
puts "clk reaches [llength $clock_pins] register and macro clock pins"

# late arrival of the rising edge at a clock pin, by corner, in ps
proc late_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ clk \^ } [$path tag] -> corner]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

set failures 0
set stage [file rootname [file tail $def_file]]
set table_file [expr {$stage eq "6_final" ? "$build_dir/clock_report.txt" : "$build_dir/clock_report_$stage.txt"}]
set table [open $table_file w]
puts $table [format "%-20s %-6s %8s %8s %8s %8s  %s" wires corner earliest latest skew pins "latest pin"]

proc measure {wires} {
  global clock_pins clock_skew_max clock_insertion_max failures table
  sta::worst_slack_cmd max
  set earliest {}
  set latest {}
  set latest_pin {}
  set count {}
  foreach pin $clock_pins {
    dict for {corner time} [late_arrivals $pin] {
      dict incr count $corner
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
        dict set earliest $corner $time
      }
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
        dict set latest_pin $corner [get_full_name $pin]
      }
    }
  }
  foreach corner {SS TT FF} {
    if {![dict exists $latest $corner]} {
      puts "FAIL $wires/$corner: no arrival of clk at any clock pin"
      incr failures
      continue
    }
    set low [dict get $earliest $corner]
    set high [dict get $latest $corner]
    set skew [expr {$high - $low}]
    puts $table [format "%-20s %-6s %8.1f %8.1f %8.1f %8d  %s" $wires $corner $low $high $skew \
      [dict get $count $corner] [dict get $latest_pin $corner]]
    set ok [expr {$skew <= $clock_skew_max && $high <= $clock_insertion_max}]
    set detail [format "insertion %.1f ps (at most %g), skew %.1f ps (at most %g) over %d pins" \
      $high $clock_insertion_max $skew $clock_skew_max [dict get $count $corner]]
    puts "[expr {$ok ? "PASS" : "FAIL"}] $wires/$corner: $detail"
    if {!$ok} {
      incr failures
    }
  }
}

# A placed layout has no wires yet, so its clock nets are estimated on the tree's wire layer instead.
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# the layout's own extraction, with the kit's rules and with the kit update's
if {$routed} {
  read_spef $build_dir/$stage.spef
  measure extracted
  read_spef $build_dir/${stage}_kit_update.spef
  measure kit_update
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
  measure estimated

  # the kit's layer values, scaled by the kit update
  foreach command [kit_update_layer_rc] {
    eval $command
  }
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
  measure estimated_kit_update
}

close $table
puts [exec cat $table_file]
if {$failures > 0} {
  exit 1
}
