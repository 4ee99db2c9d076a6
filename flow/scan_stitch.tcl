source [file dirname [info script]]/setup.tcl
load_stage 2_6_scan

# first global placement, which only gives the flops their locations
global_placement -density $place_density -random_seed $place_seed

set flops [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [driving_port [[$inst findITerm CLK] getNet]]
  if {[lsearch $scan_clocks $clock] < 0} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# chains per clock, in proportion to its flops, at least one each
set total 0
dict for {clock members} $flops {
  incr total [llength $members]
}
set clocks [lsort -command {apply {{a b} {
  global flops
  expr {[llength [dict get $flops $b]] - [llength [dict get $flops $a]]}
}}} [dict keys $flops]]
set chain_counts [dict create]
set assigned 0
foreach clock [lrange $clocks 1 end] {
  set count [expr {max(1, round(double($scan_chains) * [llength [dict get $flops $clock]] / $total))}]
  dict set chain_counts $clock $count
  incr assigned $count
}
dict set chain_counts [lindex $clocks 0] [expr {$scan_chains - $assigned}]

# Each clock's flops are cut into upright stripes of equal count, west to east. A chain climbs
# the west half of its stripe and comes down the east half, so both ends lie near the south edge
# where the scan ports are.
set chains {}
dict for {clock members} $flops {
  set count [dict get $chain_counts $clock]
  set members [lsort -integer -index 1 $members]
  set size [expr {double([llength $members]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $members [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach member [concat $up $down] {
      lappend order [lindex $member 0]
    }
    lappend chains [list [lindex $stripe 0 1] $clock $order]
  }
}

# scan ports west to east follow the chains west to east
set chains [lsort -integer -index 0 $chains]

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# A scan output that the netlist ties low is taken off its tie cell, and the cell goes once it drives nothing.
proc free_output {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set report [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain x clock order
  set previous [port_net scan_in\[$index\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  free_output scan_out\[$index\]
  [[block] findBTerm scan_out\[$index\]] connect $previous
  puts $report [format "chain %2d %-5s %5d flops %s .. %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
puts [exec cat $build_dir/scan_chains.txt]

save_stage 3_1_stitch
