source [file dirname [info script]]/setup.tcl

# Clock slew repair on the routed layout. The tree stage groups each level's loads and sizes its buffers on
# placement estimates. Where the routed wires of a tree net leave one of its input pins over the target at SS,
# the net's loads are halved across the wider side of their spread, as the tree stage groups them, and the half
# whose centre lies farther from the driver moves to a copy of the driver at that centre, fed from the driver's
# input net. Every sink keeps its depth below the root. The target keeps 4 ps under the clock checks' bound of
# 60 ps for the difference between this extraction and theirs.
set clock_slew_target 56.0

read_corners {SS SS TT TT FF FF}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_layers
set rules $platform_dir/rcx_patterns.rules
set summary_file $build_dir/clock_slew_eco_summary.txt
file delete $summary_file

# worst slew of either edge at a pin at SS, in ps, or nothing where the pin has none
proc slow_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst {}
  foreach edge {rise fall} {
    set slew [string trim [$vertex slew_scenes_string $edge [list [sta::find_scene SS]] max 0 2]]
    if {[string is double -strict $slew] && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  return $worst
}

# tree nets of clk and hclk driven by a cell, each with the worst slew at its input pins
proc tree_net_slews {} {
  lassign [clock_tree_pins {clk hclk}] tree_pins sink_pins
  set slews {}
  foreach pin $tree_pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [slow_slew $pin]
    set name [get_full_name [$pin net]]
    if {$slew ne "" && (![dict exists $slews $name] || $slew > [dict get $slews $name])} {
      dict set slews $name $slew
    }
  }
  return $slews
}

proc record {line} {
  global summary_file
  set stream [open $summary_file a]
  puts $stream $line
  close $stream
  puts $line
}

proc worst_of {slews} {
  return [tcl::mathfunc::max 0.0 {*}[dict values $slews]]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc timing_line {label} {
  record [format "%s setup_ps %.1f hold_ps %.1f" $label [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
}

extract_parasitics -for_timing -ext_model_file $rules
set slews [tree_net_slews]
record [format "before worst_tree_slew_ps %.1f nets_over %d" [worst_of $slews] \
  [llength [dict keys [dict filter $slews script {net slew} {expr {$slew > $clock_slew_target}}]]]]
timing_line before

global_route -start_incremental
set snapshot [layout_snapshot]
set split 0
dict for {name slew} $slews {
  if {$slew <= $clock_slew_target} {
    continue
  }
  set net [[block] findNet $name]
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    record "not split $name: [format %.1f $slew] ps, not driven by a buffer"
    continue
  }
  set driver [$output getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    record "not split $name: [format %.1f $slew] ps, one load"
    continue
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $index] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
  set second [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
  lassign [$driver getLocation] driver_x driver_y
  set distances {}
  foreach part [list $first $second] {
    lassign [centre $part] x y
    lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }
  set moving [expr {[lindex $distances 0] > [lindex $distances 1] ? $first : $second}]
  lassign [centre $moving] x y

  set copy [odb::dbInst_create [block] [$driver getMaster] "[$driver getName]_split"]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create [block] "${name}_split"]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  # the tree's clock gates are kept from changes, so the keep is lifted for the move alone
  foreach iterm $moving {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy_net
    $inst setDoNotTouch $kept
  }
  record [format "split %s: %.1f ps, %d of %d loads to %s at (%.1f, %.1f)" $name $slew [llength $moving] \
    [llength $loads] [$copy getName] [microns $x] [microns $y]]
  incr split
}
global_connect
if {$split > 0} {
  place_and_route_changes $snapshot split clock_slew_eco
}

extract_parasitics -for_timing -ext_model_file $rules
set slews [tree_net_slews]
record [format "after worst_tree_slew_ps %.1f nets_over %d split %d" [worst_of $slews] \
  [llength [dict keys [dict filter $slews script {net slew} {expr {$slew > $clock_slew_target}}]]] $split]
timing_line after
save_stage 5_2_clock_slew
