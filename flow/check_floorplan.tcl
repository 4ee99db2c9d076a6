source [file dirname [info script]]/setup.tcl
read_physical
read_def $::env(CHECK_DEF)

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc rect {rect} {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc box {object} {
  return [rect [$object getBBox]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc near {a b {tolerance 0.05}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# targets of the floorplan and of scan
set targets {core_utilization 0.62 core_aspect 2.0 signal_top_layer M7 supply_top_layer M9 scan_chains 16 tap_reach 30.0}
set problems {}
dict for {name value} $targets {
  if {[set $name] != $value} {
    lappend problems "$name is [set $name], not $value"
  }
}
verdict settings [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "flow settings at the targets"}]

lassign [rect [[block] getCoreArea]] core_left core_bottom core_right core_top
lassign [rect [[block] getDieArea]] die_left die_bottom die_right die_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]

# outline
set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $core_aspect) <= 0.01 * $core_aspect}] \
  [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $ratio]

# utilization
# The starting figure is the synthesized instance area over the core, as the floorplan step measured it.
if {[llength $core_size] == 2} {
  lassign $core_size frozen_width frozen_height
  verdict frozen_outline [expr {[near $core_width $frozen_width 0.001] && [near $core_height $frozen_height 0.001]}] \
    "core against the frozen $frozen_width x $frozen_height um"
} elseif {[file exists $build_dir/outline.txt]} {
  set outline [open $build_dir/outline.txt]
  set figures [dict create]
  foreach line [split [read -nonewline $outline] "\n"] {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $outline
  set start [expr {([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / $core_area}]
  verdict starting_utilization [expr {abs($start - $core_utilization) <= 0.005}] \
    [format "%.1f%% of the core at synthesis, target %.1f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
} else {
  verdict starting_utilization 0 "no outline record in $build_dir, so the starting figure can't be measured"
}

set macros {}
set cells {}
set taps {}
set placed_area 0.0
set unplaced 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $tap_master} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$placed_area / $core_area}]
verdict placed_utilization [expr {$utilization <= $place_utilization_max && $unplaced == 0}] \
  [format "%.1f%% with taps and macros, at most %.1f%%, %d unplaced" [expr {100 * $utilization}] \
    [expr {100 * $place_utilization_max}] $unplaced]

# macro counts and legality
set by_master [dict create]
foreach inst $macros {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
set counts {fakeregfile_128x64 16 fakeram_256x64 4 fakeram_256x128 2}
set ok 1
set detail {}
dict for {master count} $counts {
  set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
  if {$found != $count} {
    set ok 0
  }
  lappend detail "$found $master"
}
verdict macro_count $ok [join $detail ", "]
if {!$ok} {
  puts "macro checks need every macro"
  exit 1
}

set problems {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set name [$inst getName]
  if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    lappend problems "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name not fixed"
  }

  # M4 pins sit on track when the origin is on the M4 pitch (0.048 um)
  set origin [[$inst getBBox] yMin]
  if {$origin % [dbu 0.048] != 0} {
    lappend problems "$name off the M4 tracks"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box $inst] [box $other]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macro_legality [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "inside the core, fixed, on track, no overlaps"}]

# macro orientation
# Every macro is upright, and the side with its pins (west in R0, east in MY) faces a column of
# logic at least a tap row wide, never another macro or the core edge.
proc pin_side_region {inst} {
  global row_min_width macro_halo
  lassign [box $inst] x0 y0 x1 y1
  set reach [expr {$row_min_width + 2 * $macro_halo}]
  if {[$inst getOrient] eq "MY"} {
    return [list $x1 $y0 [expr {$x1 + $reach}] $y1]
  }
  return [list [expr {$x0 - $reach}] $y0 $x0 $y1]
}

set problems {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is [$inst getOrient]"
    continue
  }
  lassign [pin_side_region $inst] x0 y0 x1 y1
  if {$x0 < $core_left - 1e-6 || $x1 > $core_right + 1e-6} {
    lappend problems "$name has its pins against the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [pin_side_region $inst] [box $other]]} {
      lappend problems "$name has its pins toward [$other getName]"
    }
  }
}
# banks and log macros stand in facing pairs, west one mirrored
foreach master {fakeregfile_128x64 fakeram_256x64} {
  set rows [dict create]
  foreach inst [dict get $by_master $master] {
    lassign [box $inst] x0 y0 x1 y1
    dict lappend rows [format %.3f $y0] [list $x0 [$inst getOrient] [$inst getName]]
  }
  dict for {row members} $rows {
    set index 0
    foreach member [lsort -real -index 0 $members] {
      set facing [expr {$index % 2 ? "R0" : "MY"}]
      if {[lindex $member 1] ne $facing} {
        lappend problems "[lindex $member 2] is [lindex $member 1] in a pair that wants $facing"
      }
      incr index
    }
  }
}
foreach table [dict get $by_master fakeram_256x128] {
  lassign [box $table] x0 y0 x1 y1
  set west [expr {($x0 + $x1) / 2 < ($core_left + $core_right) / 2}]
  set facing [expr {$west ? "MY" : "R0"}]
  if {[$table getOrient] ne $facing} {
    lappend problems "[$table getName] has its pins away from the centre"
  }
}
verdict macro_orientation [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "upright, pins facing logic columns and the centre"}]

# macro regions
set problems {}
set middle_left [expr {$core_left + 0.2 * $core_width - 0.5}]
set middle_right [expr {$core_left + 0.8 * $core_width + 0.5}]
set rows [dict create]
foreach bank [dict get $by_master fakeregfile_128x64] {
  lassign [box $bank] x0 y0 x1 y1
  if {$x0 < $middle_left || $x1 > $middle_right} {
    lappend problems "[$bank getName] outside the middle three fifths"
  }
  dict lappend rows [format %.3f $y0] $bank
}
if {[dict size $rows] != 2 || [llength [lindex [dict values $rows] 0]] != 8} {
  lappend problems "banks are not in two rows of eight"
} else {
  lassign [lsort -real [dict keys $rows]] south north
  set bank_height [microns [[[lindex [dict get $rows $north] 0] getMaster] getHeight]]
  set channel [expr {$north - $south - $bank_height}]
  if {$channel < $crossbar_channel_min} {
    lappend problems [format "crossbar channel %.2f um" $channel]
  }
  foreach log [dict get $by_master fakeram_256x64] {
    lassign [box $log] x0 y0 x1 y1
    if {![near $y1 $core_top] || $y0 < $north + $bank_height - 1e-6} {
      lappend problems "[$log getName] not on the north edge above the bank row"
    }
  }
}
foreach table [dict get $by_master fakeram_256x128] {
  lassign [box $table] x0 y0 x1 y1
  set inset [expr {min($x0 - $core_left, $core_right - $x1)}]
  if {![near $y1 $core_top] || $inset < $row_min_width + $macro_halo || $inset > 0.2 * $core_width} {
    lappend problems [format "%s not upright against the north edge inside its fifth (inset %.2f um)" [$table getName] $inset]
  }
}
verdict macro_regions [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "banks in two rows of eight, log and group tables on the north edge"}]

# keep-outs
set halos {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
    [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
}
set intruders 0
foreach inst [concat $cells $taps] {
  set cell [box $inst]
  foreach halo $halos {
    if {[overlap $cell $halo]} {
      incr intruders
      break
    }
  }
}
set soft 0
foreach blockage [[block] getBlockages] {
  if {[$blockage isSoft]} {
    set region [box $blockage]
    foreach inst $macros {
      lassign [box $inst] x0 y0 x1 y1
      set pin_x [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
      lassign $region bx0 by0 bx1 by1
      if {[near $by0 $y0] && [near $by1 $y1] && (abs($bx0 - $pin_x) <= $macro_halo + 0.05 || abs($bx1 - $pin_x) <= $macro_halo + 0.05)
          && [near [expr {$bx1 - $bx0}] $macro_pin_keepout]} {
        incr soft
        break
      }
    }
  }
}
verdict keepouts [expr {$intruders == 0 && $soft == [llength $macros]}] \
  "$intruders cells inside a $macro_halo um halo, $soft of [llength $macros] macros with a $macro_pin_keepout um keep-out on the pin side"

# taps
# A cell is served by a tap in its own row, or by taps in both rows that share its wells.
set tap_rows [dict create]
foreach tap $taps {
  lassign [box $tap] x0 y0 x1 y1
  dict lappend tap_rows [format %.3f $y0] [expr {($x0 + $x1) / 2}]
}
dict for {row positions} $tap_rows {
  dict set tap_rows $row [lsort -real $positions]
}
proc tap_distance {row x} {
  global tap_rows
  if {![dict exists $tap_rows $row]} {
    return 1e9
  }
  set positions [dict get $tap_rows $row]
  set index [lsearch -real -bisect $positions $x]
  set best 1e9
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $positions]} {
      set best [expr {min($best, abs([lindex $positions $candidate] - $x))}]
    }
  }
  return $best
}
set row_height 0.27
set far 0
set example {}
foreach inst $cells {
  lassign [box $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set own [tap_distance [format %.3f $y0] $x]
  set below [tap_distance [format %.3f [expr {$y0 - $row_height}]] $x]
  set above [tap_distance [format %.3f [expr {$y0 + $row_height}]] $x]
  if {$own > $tap_reach && max($below, $above) > $tap_reach} {
    incr far
    set example [$inst getName]
  }
}
verdict taps [expr {$far == 0}] [string trim "$far of [llength $cells] cells beyond $tap_reach um of a tap [expr {$far ? "(such as $example)" : ""}]"]

# pins
proc side_of {bterm} {
  global die_left die_bottom die_right die_top
  foreach bpin [$bterm getBPins] {
    lassign [box $bpin] x0 y0 x1 y1
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[near $x0 $die_left 0.001]} { return [list west $y0 $layer] }
    if {[near $x1 $die_right 0.001]} { return [list east $y0 $layer] }
    if {[near $y0 $die_bottom 0.001]} { return [list south $x0 $layer] }
    if {[near $y1 $die_top 0.001]} { return [list north $x0 $layer] }
  }
  return [list none 0 none]
}

set expected_sides {pa_* west pb_* east be_* north h* south rst_* south test_mode south scan_* south clk south}
set problems {}
set buses [dict create]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_top_layer} {
          lappend problems "supply pin $name on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  lassign [side_of $bterm] side position layer
  set expected none
  foreach {pattern edge} $expected_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    lappend problems "$name on the $side edge, expected $expected"
  }
  if {[lsearch [concat $pin_hor_layers $pin_ver_layers] $layer] < 0} {
    lappend problems "$name on $layer"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $position]
  }
}
set clock_location [box [lindex [[[block] findBTerm clk] getBPins] 0]]
if {[lindex $clock_location 0] - $die_left > $clock_pin_corner + 1.0} {
  lappend problems "clk is [format %.2f [lindex $clock_location 0]] um from the south-west corner"
}
dict for {bus bits} $buses {
  set positions {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend positions [lindex $bit 1]
  }
  if {$positions ne [lsort -real -increasing $positions] && $positions ne [lsort -real -decreasing $positions]} {
    lappend problems "$bus out of bit order"
  }
}
verdict pins [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "sides, layers, bus order and the clock corner as planned"}]

# routing layers
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $signal_top_layer] getRoutingLevel]
set problems {}
if {$top_signal > [[$tech findLayer M7] getRoutingLevel]} {
  lappend problems "signals allowed up to $signal_top_layer"
}
if {$supply_top_layer ne "M9"} {
  lappend problems "supply pins on $supply_top_layer"
}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        lappend problems "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
set supply_layers {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend problems "no supply straps on $layer"
  }
}
verdict routing_layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals on M1 to $signal_top_layer, supply straps on [lsort [dict keys $supply_layers]]"}]

# scan chains
proc excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_flops [dict create]
set problems {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[driving_port [[$inst findITerm SE] getNet]] ne $scan_enable} {
      lappend problems "[$inst getName] shifts without $scan_enable"
    }
    if {[excluded [$inst getName]]} {
      lappend problems "[$inst getName] is a synchronizer stage with scan"
    }
  } elseif {[string match DFF* $master] && ![excluded [$inst getName]]} {
    lappend problems "[$inst getName] has no scan"
  }
}

# Repair may have put buffers or inverters into a chain, so the trace walks through them.
proc scan_fanout {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

set lengths {}
set clk_lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[[block] findBTerm scan_in\[$index\]] getNet]
  set length 0
  set clocks {}
  set last {}
  while {1} {
    lassign [scan_fanout $net] next ends
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict get $scan_flops $name]} {
      lappend problems "$name twice in the chains"
      break
    }
    dict set scan_flops $name 1
    dict set clocks [driving_port [[$inst findITerm CLK] getNet]] 1
    incr length
    set last $name
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    lappend problems "chain $index forks after $last"
  }
  if {$length == 0} {
    lappend problems "scan_in\[$index\] reaches no scan flop"
  } elseif {[lsearch -exact $ends "scan_out\[$index\]"] < 0} {
    lappend problems "chain $index ends at $last without reaching scan_out\[$index\]"
  }
  if {[dict size $clocks] > 1} {
    lappend problems "chain $index mixes [dict keys $clocks]"
  }
  if {[string match *stage1* $last]} {
    lappend problems "chain $index ends on $last"
  }
  lappend lengths $length
  if {[dict keys $clocks] eq "clk"} {
    lappend clk_lengths $length
  }
}
set missing 0
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    incr missing
  }
}
if {$missing > 0} {
  lappend problems "$missing scan flops in no chain"
}
if {[llength $clk_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  if {$longest > 1.1 * $shortest} {
    lappend problems "clk chains from $shortest to $longest flops"
  }
}
verdict chains [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$scan_chains chains of $lengths flops"}]

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
