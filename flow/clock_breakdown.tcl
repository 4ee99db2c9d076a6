source [file dirname [info script]]/setup.tcl

# the slow corner alone, with the layout's extracted wires when given
read_corner_views SS
read_physical
set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/6_final.def"}]
read_def $def_file
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return 0.0
  }
  return [expr {[$path arrival] * 1e12}]
}

# the tree's stages, by the names that the clock tree script gives
proc stage_of {inst} {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    return gate
  }
  # The delay chains (clk_delay_*) and the builder's tap buffers (clkbuf_0_clknet_tap_*) are release 1.0's
  # tree. Their names stay so that its databases can still be broken down for comparison.
  foreach {pattern stage} {
    clk_centre_* centre clk_trunk_* trunk clk_htree_* quadrant clk_delay_* delay clk_tap_* tap
    clkbuf_0_clknet_tap_* tap clk_subtap_* subtap clk_branch_* branch clk_leaf_* leaf clk_sram_* sram clkbuf_* level
  } {
    if {[string match $pattern $name]} {
      return $stage
    }
  }
  return other
}

# path from the clock pin to a net: a list of stage, cell, output arrival
proc tree_path {net} {
  global path_of
  if {$net eq "NULL"} {
    return {}
  }
  set key [get_full_name $net]
  if {[info exists path_of($key)]} {
    return $path_of($key)
  }
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} {
    set path_of($key) {}
    return {}
  }
  set inst [$driver instance]
  set input [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
  foreach candidate [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_name [$candidate port]] in {A CLK}} {
      set input $candidate
    }
  }
  set path_of($key) [concat [tree_path [$input net]] [list [list [stage_of $inst] [get_full_name $inst] [arrival $driver]]]]
  return $path_of($key)
}

proc spent_in {spent stage} {
  return [expr {[dict exists $spent $stage] ? [dict get $spent $stage] : 0.0}]
}

set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}

# latest sink under each tap, and under the SRAM buffers
set latest {}
set counts {}
foreach pin $sinks {
  set time [arrival $pin]
  set path [tree_path [$pin net]]
  set region other
  foreach step $path {
    if {[lindex $step 0] in {tap subtap sram}} {
      set region [regsub {^clk(buf_0_clknet)?_} [lindex $step 1] {}]
      if {[lindex $step 0] eq "sram"} {
        set region sram
      }
    }
  }
  dict incr counts $region
  if {![dict exists $latest $region] || $time > [lindex [dict get $latest $region] 0]} {
    dict set latest $region [list $time [get_full_name $pin] $path]
  }
}

# time spent in each stage on the latest path of each region, in ps
set stages {trunk centre quadrant delay tap subtap branch leaf level gate sram other}
set report [open $build_dir/clock_breakdown.txt w]
puts $report [format "%-10s %6s %7s  %s  %s" region pins latest [join [lmap stage $stages {format %8s $stage}] ""] "levels"]
dict for {region entry} [lsort -stride 2 -index 0 $latest] {
  lassign $entry time name path
  set spent {}
  set previous 0.0
  set levels 0
  foreach step $path {
    lassign $step stage cell output
    dict set spent $stage [expr {[spent_in $spent $stage] + $output - $previous}]
    set previous $output
    if {$stage in {branch leaf level sram gate}} {
      incr levels
    }
  }
  dict set spent pin_wire [expr {$time - $previous}]
  set row [format "%-10s %6d %7.1f  " $region [dict get $counts $region] $time]
  foreach stage $stages {
    append row [format %8.1f [spent_in $spent $stage]]
  }
  puts $report "$row  $levels ($name, wire to the pin [format %.1f [dict get $spent pin_wire]])"
}
close $report
puts [exec cat $build_dir/clock_breakdown.txt]
if {[llength $sinks] == 0} {
  puts "FAIL no clock sink found"
  exit 1
}
