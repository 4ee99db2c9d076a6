source [file dirname [info script]]/setup.tcl

# slow and fast libraries
read_corners $corner_libraries
read_db $build_dir/3_place.odb
read_constraints
set_layers

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers around them, so their pins are taken off clk and hung on the nearest leaf afterwards.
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

# clock tree
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -no_inverters -max_skew $cts_max_skew

# SRAM clock pins on the register tree
# Only nets reached from clk through buffers count as leaves, so that no SRAM lands behind a clock gate.
set clock_net [[[block] findBTerm clk] getNet]
set buffered [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $buffered]} {incr index} {
  set net [lindex $buffered $index]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend buffered $output
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend leaves [list $net {*}[$iterm getAvgXY]]
    }
  }
}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set nearest 1e18
  foreach leaf $leaves {
    lassign $leaf net ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  $iterm connect $best
}
puts "SRAM clock pins on [llength [lsort -unique [lmap iterm $sram_clock_pins {$iterm getNet}]]] leaf nets"

# The SRAM pins load their leaves after the tree was balanced (a bank's read clock came 50 ps after
# the earliest register on the first route), so the tree is evened out again by skew.
repair_clock_tree -max_skew $cts_max_skew -judge_by skew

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
