source [file dirname [info script]]/setup.tcl

# slow and fast libraries
read_corners $corner_libraries
read_db $build_dir/3_place.odb
read_constraints
set_layers

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers around them, so their pins are taken off clk and given leaf buffers of their own afterwards.
set sram_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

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

# trunk to the centre tap
set clock_net [[[block] findBTerm clk] getNet]
set clock_sinks [$clock_net getITerms]
set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set net $clock_net
set index 0
foreach point [concat $trunk_points [list [list [expr {$width / 2}] [expr {$height / 2}]]]] {
  set net [add_clock_buffer clk_trunk_$index $cts_trunk_buffer {*}$point $net]
  lappend trunk_nets $net
  incr index
}
set centre_net $net

# h-tree to sixteen regional taps
# The centre tap drives the first two levels, an H to the centres of the four quadrants, and each
# quadrant buffer drives the third, an H that ends at the centres of the quadrant's four regions.
set tap_nets {}
foreach side {0 1} {
  set x [expr {$width * (2 * $side + 1) / 4.0}]
  foreach level {0 1} {
    set y [expr {$height * (2 * $level + 1) / 4.0}]
    set quadrant_net [add_clock_buffer clk_htree_${side}_$level $cts_trunk_buffer $x $y $centre_net]
    lappend trunk_nets $quadrant_net
    foreach row [list [expr {2 * $level}] [expr {2 * $level + 1}]] {
      foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set tap_x [expr {$width * (2 * $column + 1) / 8.0}]
        set tap_y [expr {$height * (2 * $row + 1) / 8.0}]
        set tap_net($row,$column) [add_clock_buffer clk_tap_${row}_$column $cts_trunk_buffer $tap_x $tap_y $quadrant_net]
        lappend tap_nets $tap_net($row,$column)
      }
    }
  }
}

# sinks onto the tap of their region
foreach iterm $clock_sinks {
  lassign [$iterm getAvgXY] found x y
  set column [expr {min(3, max(0, int([microns $x] * 4 / $width)))}]
  set row [expr {min(3, max(0, int([microns $y] * 4 / $height)))}]
  $iterm disconnect
  $iterm connect $tap_net($row,$column)
}
foreach row {0 1 2 3} {
  puts "taps of row $row: [lmap column {0 1 2 3} {llength [$tap_net($row,$column) getITerms]}] pins"
}

# trunk cells legal and fixed
global_connect
detailed_placement
foreach inst [[block] getInsts] {
  if {[regexp {^clk_(trunk|htree|tap)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# trunk and h-tree on M6 and M7, at twice the width and spacing
# Clock nets that reach no register or macro pin take the clock layer range, so the trunk, the H-tree and
# the upper levels of the tree below the taps are routed on M6 and M7.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $cts_trunk_layers
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees behind large clock gates first
# A net behind a clock gate gets a tree only if listed. The gates with a few registers drive them
# directly, because a buffer behind each of them only makes their registers later. The listed trees are
# built ahead of those below the taps, so that the taps' trees see the delay behind each gate.
set gated_nets {}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > $cts_gate_fanout + 1} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "clock gates with a tree of their own: [llength $gated_nets]"
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -clk_nets $gated_nets -root_buf $cts_root_buffer -buf_list $cts_buffers -no_inverters \
  -max_skew $cts_max_skew -max_sink_slew $cts_sink_slew

# trees below the taps and of hclk
set tree_nets [concat [lmap net $tap_nets {$net getName}] [[[[block] findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers -no_inverters \
  -max_skew $cts_max_skew -max_sink_slew $cts_sink_slew

# Clock gates keep the size that the trees were balanced with. Repair took many of them to ICGx8DC,
# whose larger clock pins then loaded the leaves beyond the slew limit.
set_dont_touch [get_cells -filter "ref_name=~ICG*" *]

# The builder puts a root buffer of its own under each tap. It takes the tap's place, which saves a
# stage, and its nets keep the region's name.
set tap_roots {}
foreach net $tap_nets {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  set tap [[[$net getFirstOutput] getInst] getName]
  if {[llength $loads] != 1 || ![string match BUF* [[[$loads getInst] getMaster] getName]]} {
    dict set tap_roots $tap $tap
    continue
  }
  set tap_inst [[block] findInst $tap]
  set input [[$tap_inst findITerm A] getNet]
  $loads disconnect
  $loads connect $input
  odb::dbInst_destroy $tap_inst
  odb::dbNet_destroy $net
  dict set tap_roots $tap [[$loads getInst] getName]
}

# SRAM clock pins on leaf buffers of their own
# Each SRAM clock pin (25 fF, some fifty register pins) gets a buffer beside it, fed from the net that
# feeds the nearest register leaf buffer, so that it lands with the registers and loads no leaf.
set buffered [list $clock_net]
set leaf_inputs {}
for {set index 0} {$index < [llength $buffered]} {incr index} {
  set net [lindex $buffered $index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend buffered $output
    foreach load [$output getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {![$load isOutputSignal] && ([string match SDF* $master] || [string match DFF* $master])} {
        lappend leaf_inputs [list $net {*}[$iterm getAvgXY]]
        break
      }
    }
  }
}
set index 0
set feeds {}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set nearest 1e18
  foreach leaf $leaf_inputs {
    lassign $leaf net ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  set sram_net [add_clock_buffer clk_sram_$index $cts_sram_buffer [microns $x] [microns $y] $best]
  $iterm connect $sram_net
  lappend feeds [$best getName]
  incr index
}
puts "SRAM clock pins on [llength $sram_clock_pins] buffers fed from [llength [lsort -unique $feeds]] nets"

# latest rising arrival at a pin, derates included, in ps
proc latest_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e12}]
}

proc latest_below {net} {
  set latest -1e9
  foreach pin [lindex [clock_tree_pins $net] 1] {
    set latest [expr {max($latest, [latest_arrival [get_full_name $pin]])}]
  }
  return $latest
}

# the cell of a buffer that brings a pin's arrival nearest to an aim
proc closest_buffer {inst pin aim} {
  global cts_delay_buffers
  set best {}
  set best_miss 1e9
  foreach master $cts_delay_buffers {
    replace_cell $inst $master
    set miss [expr {abs([latest_arrival $pin] - $aim)}]
    if {$miss < $best_miss} {
      set best $master
      set best_miss $miss
    }
  }
  replace_cell $inst $best
  return $best
}

# taps evened out
# The builder balances each tap's tree on its own, and a region with many gated registers ends deeper.
# The earlier taps are delayed by buffers ahead of them until their latest registers meet the latest tap's.
estimate_parasitics -placement
set tap_latest {}
dict for {tap root} $tap_roots {
  set root_net [[[[block] findInst $root] findITerm Y] getNet]
  dict set tap_latest $root [latest_below [$root_net getName]]
}
set target [tcl::mathfunc::max {*}[dict values $tap_latest]]
dict for {root latest} $tap_latest {
  set below [expr {$latest - [latest_arrival $root/Y]}]
  set aim [expr {$target - $below}]
  set load $root/A
  set location [lmap value [[[block] findInst $root] getLocation] {microns $value}]
  for {set count 0} {$count < 4 && [latest_arrival $root/Y] < $aim - $cts_tap_tolerance} {incr count} {
    set inst [insert_buffer -buffer_cell [lindex $cts_delay_buffers 0] -load_pins [get_pins $load] \
      -location $location -buffer_name clk_delay_${root}_$count -net_name clknet_delay_${root}_$count]
    set name [get_full_name $inst]
    closest_buffer $name $root/Y $aim
    set load $name/A
  }
  puts [format "%s: latest register %.1f ps, %d buffers ahead" $root [expr {[latest_arrival $root/Y] + $below}] $count]
}

# SRAM buffers sized to land with the registers
for {set index 0} {$index < [llength $sram_clock_pins]} {incr index} {
  set pin [get_pins -of_objects [get_nets clknet_sram_$index] -filter "direction==input"]
  closest_buffer clk_sram_$index [get_full_name $pin] [expr {$target - $cts_tap_tolerance}]
}
global_connect
detailed_placement

set_dont_touch [get_cells {clk_trunk_* clk_htree_*}]
set_dont_touch [get_nets {clknet_trunk_* clknet_htree_*}]

# constraints again, now that the tree is built
# Port budgets follow the mean clock arrival, which only exists once the tree does.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1

# setup and hold repair at both corners
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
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
