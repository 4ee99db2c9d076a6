source [file dirname [info script]]/setup.tcl

# slow and fast libraries
read_corners $corner_libraries
read_db $build_dir/3_place.odb
read_constraints
set_layers

# SRAM clock gates
# Every SRAM clock pin has a clock gate of its own in the wrappers, which hangs at leaf level like the other
# gates. A pin of 25 fF left ICGx5 with 70 ps of slew at SS, so these gates take cts_sram_gate_cell.
set sram_gates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
    }
    dict set sram_gates [[$driver getInst] getName] 1
  }
}
puts "SRAM clock gates: [dict size $sram_gates]"

# clock gates at leaf level
# A gate whose registers spread over half the die got a tree of its own below it, and the builder then
# balanced its whole region against that tree. Gates with a few far-apart registers left them over 100 ps
# of slew. Such a gate is copied by location until each copy drives at most cts_gate_fanout registers
# within cts_gate_span, each copy and the gate itself beside its registers. Every gate is one LVT cell
# (cts_gate_cell), which the tree keeps.
proc register_groups {iterms limit span} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $limit && [microns [expr {max($width, $height)}]] <= $span)} {
    return [list $iterms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list compare_coordinate $index] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [register_groups [lrange $sorted $half end] $limit $span]]
}

proc compare_coordinate {index a b} {
  return [expr {[lindex [$a getAvgXY] $index] < [lindex [$b getAvgXY] $index] ? -1 : 1}]
}

# mean location of a group of pins, in database units
proc group_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x / double([llength $iterms])}]
    set y [expr {$y + $load_y / double([llength $iterms])}]
  }
  return [list $x $y]
}

set clones 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  replace_cell [$inst getName] [expr {[dict exists $sram_gates [$inst getName]] ? $cts_sram_gate_cell : $cts_gate_cell}]
  set output [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm GCLK]]
  set groups [register_groups $loads $cts_gate_fanout $cts_gate_span]

  # the gate itself moves to the centre of the registers that it keeps
  lassign [group_centre [lindex $groups 0]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_copy_$clones]
    set net [odb::dbNet_create [block] [$output getName]_copy_$clones]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    lassign [group_centre $group] x y
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates copied by location: $clones copies"

# A net named like its driver breaks the SPEF reader (pin clk_trunk_0:82 not found), so the
# output net of clk_NAME is clknet_NAME.
proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create [block] clknet_[string range $name 4 end]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# trunk to the centre
set clock_net [[[block] findBTerm clk] getNet]
set clock_sinks [$clock_net getITerms]
set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set net $clock_net
set index 0
foreach point $trunk_points {
  set net [add_clock_buffer clk_trunk_$index $cts_trunk_buffer {*}$point $net]
  lappend trunk_nets $net
  incr index
}

# four centre buffers, one for each quadrant
# One centre buffer driving all four quadrant buffers over about 264 um of wire left them 84 ps of slew at TT,
# and one for each half, over about 133 um, 66 ps at SS. The die centre falls between two bank SRAMs, so the
# four are made legal first, and the trunk's corner and the H-tree are then laid out from where they stand,
# to keep the H's arms equal.
set quadrants {0,0 0,1 1,0 1,1}
foreach quadrant $quadrants {
  set name clk_centre_[string map {, _} $quadrant]
  set centre_net($quadrant) [add_clock_buffer $name $cts_trunk_buffer [expr {$width / 2}] [expr {$height / 2}] $net]
  lappend trunk_nets $centre_net($quadrant)
}
detailed_placement
set centre_x 0
set centre_y 0
foreach quadrant $quadrants {
  set box [[[block] findInst clk_centre_[string map {, _} $quadrant]] getBBox]
  set centre_x [expr {$centre_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 8}]
  set centre_y [expr {$centre_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 8}]
}
set corner_net [add_clock_buffer clk_trunk_$index $cts_trunk_buffer $centre_x [lindex $trunk_points end 1] $net]
lappend trunk_nets $corner_net
foreach quadrant $quadrants {
  set input [[[block] findInst clk_centre_[string map {, _} $quadrant]] findITerm A]
  $input disconnect
  $input connect $corner_net
}
puts [format "centre buffers at (%.2f, %.2f)" $centre_x $centre_y]

# regional taps on equal arms
# Each quadrant buffer drives four taps at the centres of its sub-quadrants, and each tap four sub-taps at the
# centres of its own quarters, so that the arms of each level of the H-tree have one length. A sink belongs to
# the sub-tap of the eighth of the die width and height that it lies in. The sub-taps then clock different
# counts, which changes how many buffers stand below them but not how deep they are. A gate's clock pin counts
# for the registers behind it.
foreach side {0 1} {
  set x [expr {$centre_x + $width * ($side - 0.5) / 2}]
  foreach level {0 1} {
    set y [expr {$centre_y + $height * ($level - 0.5) / 2}]
    set quadrant_net [add_clock_buffer clk_htree_${side}_$level $cts_trunk_buffer $x $y $centre_net($side,$level)]
    lappend trunk_nets $quadrant_net
    foreach half {0 1} {
      set column [expr {2 * $side + $half}]
      set tap_x($column) [expr {$x + $width * ($half - 0.5) / 4}]
      foreach part {0 1} {
        set row [expr {2 * $level + $part}]
        set tap_y($row) [expr {$y + $height * ($part - 0.5) / 4}]
        set tap_net($row,$column) [add_clock_buffer clk_tap_${row}_$column $cts_trunk_buffer $tap_x($column) $tap_y($row) $quadrant_net]
        lappend tap_nets $tap_net($row,$column)
      }
    }
  }
}

# sinks by the eighth of the width and height that they lie in
proc eighth {value centre size} {
  return [expr {max(0, min(7, int(floor(($value - $centre) / ($size / 8.0))) + 4))}]
}

foreach iterm $clock_sinks {
  lassign [$iterm getAvgXY] found x y
  set gate [$iterm getInst]
  set weight 1
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set weight [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  }
  set row [eighth [microns $y] $centre_y $height]
  set column [eighth [microns $x] $centre_x $width]
  lappend region_sinks($row,$column) [list $iterm [microns $x] [microns $y] $weight]
}

# a sub-tap for each eighth that holds sinks
foreach key [lsort [array names region_sinks]] {
  lassign [split $key ,] row column
  set parent [expr {$row / 2}],[expr {$column / 2}]
  set x [expr {$tap_x([expr {$column / 2}]) + $width * ($column % 2 - 0.5) / 8}]
  set y [expr {$tap_y([expr {$row / 2}]) + $height * ($row % 2 - 0.5) / 8}]
  set region_net($key) [add_clock_buffer clk_subtap_${row}_$column $cts_subtap_buffer $x $y $tap_net($parent)]
}
foreach row {0 1 2 3 4 5 6 7} {
  set counts {}
  foreach column {0 1 2 3 4 5 6 7} {
    lappend counts [expr {[info exists region_sinks($row,$column)] ? [::tcl::mathop::+ {*}[lmap sink $region_sinks($row,$column) {lindex $sink 3}]] : 0}]
  }
  puts "sub-taps of row $row: $counts registers"
}

# trunk cells legal and fixed
global_connect
detailed_placement
foreach inst [[block] getInsts] {
  if {[regexp {^clk_(trunk|centre|htree|tap|subtap)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# trunk and h-tree on M6 and M7, at twice the width and spacing
# Clock nets that reach no register or macro pin take the clock layer range, so the trunk, the H-tree and
# the upper levels of the tree below the taps are routed on M6 and M7.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $cts_trunk_layers
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the levels below the sub-taps, built by location
# Every register, gate and SRAM clock pin hangs exactly two cells below its sub-tap: a branch buffer and a
# leaf-level cell. The leaf-level cells are leaf buffers over location groups of ungated registers and the clock
# gates over their own registers or SRAM clock pin, so that gated registers and SRAMs sit at the same depth as
# the registers around them. Each level groups the pins below it by recursive halving across the wider side until
# a group meets the level's fanout and span, and its buffer stands at the group's centre.
proc hang_buffer {name master loads input} {
  lassign [group_centre $loads] x y
  set output [add_clock_buffer $name $master [microns $x] [microns $y] $input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [[[block] findInst $name] findITerm A]
}

# the smallest cell of a level whose fanout bound covers a group
proc level_master {masters count} {
  foreach {master fanout} $masters {
    if {$count <= $fanout} {
      return $master
    }
  }
  return $master
}

set level_count {leaf 0 gate 0 branch 0 subtap 0}
foreach key [lsort [array names region_sinks]] {
  set name [string map {, _} $key]
  set registers {}
  set leaf_level {}
  foreach sink $region_sinks($key) {
    set iterm [lindex $sink 0]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_level $iterm
      dict incr level_count gate
    } else {
      lappend registers $iterm
    }
  }
  set index 0
  foreach group [expr {[llength $registers] > 0 ? [register_groups $registers $cts_leaf_fanout $cts_leaf_span] : {}}] {
    lappend leaf_level [hang_buffer clk_leaf_${name}_$index [level_master $cts_leaf_buffers [llength $group]] $group $region_net($key)]
    incr index
  }
  dict incr level_count leaf $index

  # A region with many gates needs more branch buffers than one sub-tap drives within the stage's budget
  # (16 of them left 51 fF on a sub-tap and 45 ps in its stage), so its branches are shared among sub-taps
  # of their own beside the first, each driven by the same tap.
  set groups [register_groups $leaf_level $cts_branch_fanout $cts_branch_span]
  set subtap_net $region_net($key)
  set subtap [[$subtap_net getFirstOutput] getInst]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set part [expr {$index / $cts_subtap_fanout}]
    if {$part > 0 && $index % $cts_subtap_fanout == 0} {
      lassign [$subtap getLocation] x y
      set subtap_net [add_clock_buffer clk_subtap_${name}_$part $cts_subtap_buffer [microns $x] [microns $y] \
        [[$subtap findITerm A] getNet]]
      dict incr level_count subtap
    }
    set group [lindex $groups $index]
    hang_buffer clk_branch_${name}_$index [level_master $cts_branch_buffers [llength $group]] $group $subtap_net
  }
  dict incr level_count branch [llength $groups]
}
puts "levels below the sub-taps: $level_count"
global_connect
detailed_placement

# hclk's small tree
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -clk_nets [[[[block] findBTerm hclk] getNet] getName] -root_buf $cts_root_buffer \
  -buf_list $cts_buffers -no_inverters -max_skew $cts_max_skew -max_sink_slew $cts_sink_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Clock gates keep the size that the tree was built with.
set_dont_touch [get_cells -filter "ref_name=~ICG*" *]

# scan chains in clock order
# Chain neighbours under different leaves of the tree took nine in ten of the hold buffers of route 04. Each
# chain keeps its flops and both its ends, and takes the flops of one leaf one after another, the leaves in
# the order in which the chain first reached them. A flop behind a gate counts under the gate's leaf.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getMTerm] eq [$master findMTerm SI]} {
      lappend found [$iterm getInst]
    } elseif {[regexp {^(BUF|INV)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [list [[[$driver findITerm CLK] getNet] getName] [$net getName]]
  }
  return [list [$net getName] {}]
}

set moved 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[[block] findBTerm scan_in\[$index\]] getNet]
  set chain {}
  while {[llength [set next [scan_loads $net]]] == 1} {
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  set first_seen {}
  set position 0
  foreach inst [lrange $chain 1 end-1] {
    set leaf [clock_leaf $inst]
    if {![dict exists $first_seen [lindex $leaf 0]]} {
      dict set first_seen [lindex $leaf 0] $position
    }
    if {![dict exists $first_seen [join $leaf /]]} {
      dict set first_seen [join $leaf /] $position
    }
    lappend keyed [list [dict get $first_seen [lindex $leaf 0]] [dict get $first_seen [join $leaf /]] $position $inst]
    incr position
  }
  set order [concat [list [lindex $chain 0]] \
    [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}] \
    [list [lindex $chain end]]]
  unset keyed
  for {set position 1} {$position < [llength $order] - 1} {incr position} {
    set inst [lindex $order $position]
    set previous [lindex $order [expr {$position - 1}]]
    set source [[$previous findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create [block] [$previous getName]_scan]
      [$previous findITerm QN] connect $source
    }
    set input [$inst findITerm SI]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
  }
  set last [lindex $order end]
  set source [[[lindex $order end-1] findITerm QN] getNet]
  if {[[$last findITerm SI] getNet] ne $source} {
    [$last findITerm SI] disconnect
    [$last findITerm SI] connect $source
    incr moved
  }
}

# buffers, inverters and scan nets that drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [[block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match *_scan [$net getName]]} {
      odb::dbNet_destroy $net
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isFixed] && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "scan chains in clock order: $moved scan inputs moved, $removed buffers left without loads removed"

set_dont_touch [get_cells {clk_trunk_* clk_centre_* clk_htree_*}]
set_dont_touch [get_nets {clknet_trunk_* clknet_centre_* clknet_htree_*}]

# Repair leaves the tree as built, so that no tree cell is resized to SLVT.
set_dont_touch [get_cells {clkbuf_* clk_*}]

# constraints again, now that the tree is built
# Port budgets follow the mean clock arrival, which only exists once the tree does.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1

# setup repair at SS, then hold repair at FF by the rule of the setup floor
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_rule fast $hold_margin {estimate_parasitics -placement}

# Setup repair rebuffered part of the scan enable's tree with a BUFx2 driving 40 scan flops (430 ps of slew at
# SS in signoff 06), which timing under case analysis does not see, so electrical repair runs again with the
# test ports freed, as at placement.
electrical_repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_file $build_dir/cts_timing.txt
report_clock_skew -digits 1 > $report_file
report_checks -path_delay max -group_path_count 10 -format summary >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -format summary >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

timing_summary $build_dir/cts_summary.txt
cell_summary $build_dir/cts_summary.txt
puts [exec cat $build_dir/cts_summary.txt]

save_stage 4_cts
