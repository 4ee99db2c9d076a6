source [file dirname [info script]]/../flow/setup.tcl
source [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "[file dirname [info script]]/settings.tcl"}]
source $build_dir/replacements.tcl
set kit_rules $build_dir/kit_update.rules

# frozen layout with the kit update's wire capacitance
read_corners $corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $build_dir/kit_update_rc.tcl
set_layers
set stream [open $build_dir/banned.txt]
set banned [split [string trim [read $stream]] "\n"]
close $stream
set_dont_use [concat $dont_use $banned]

# worst setup and hold of each corner, on extracted wires, to a summary file
proc eco_timing {label file} {
  global kit_rules corner_libraries
  extract_parasitics -for_timing -ext_model_file $kit_rules
  set summary [open $file a]
  foreach corner [dict keys $corner_libraries] {
    puts $summary [format "%s %s setup_ps %.1f hold_ps %.1f" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts $summary [format "%s tns_ps %.1f" $label [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  close $summary
}

# standard cell area without taps, fill and macros, by instance
proc cell_areas {} {
  set areas {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    dict set areas [$inst getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $areas
}

proc area_sum {areas} {
  return [tcl::mathop::+ 0.0 {*}[dict values $areas]]
}

proc area_line {label before} {
  global build_dir
  set added [expr {[area_sum [cell_areas]] - [area_sum $before]}]
  set summary [open $build_dir/eco_summary.txt a]
  puts $summary [format "%s added_um2 %.2f" $label $added]
  close $summary
}

file delete $build_dir/eco_summary.txt
eco_timing frozen $build_dir/eco_summary.txt
set frozen_areas [cell_areas]
set summary [open $build_dir/eco_summary.txt a]
puts $summary [format "frozen cells %d cell_area_um2 %.2f" [dict size $frozen_areas] [area_sum $frozen_areas]]
close $summary

# banned instances by type
set banned_count {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $replacements $master]} {
    dict incr banned_count $master
  }
}
set summary [open $build_dir/eco_summary.txt a]
dict for {master count} $banned_count {
  puts $summary "banned $master $count"
}
close $summary

remove_fillers
global_route -start_incremental
set snapshot [layout_snapshot]

# swaps and remaps
# A replacement of one cell on the same pins swaps the master in place. Otherwise the banned cell goes,
# and its replacement cells take its place, the last under its name.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set swapped 0
set rebuilt 0
set new_nets 0
set class_area {swap 0.0 remap 0.0}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacements $master]} {
    continue
  }
  set cells [dict get $replacements $master]
  set class [dict get $classes $master]
  dict set class_area $class [expr {[dict get $class_area $class] - [master_area $master]}]
  foreach cell $cells {
    dict set class_area $class [expr {[dict get $class_area $class] + [master_area [lindex $cell 0]]}]
  }
  lassign [lindex $cells 0] first_master first_pins
  set same_pins 1
  foreach {pin source} $first_pins {
    if {$pin ne $source} {
      set same_pins 0
    }
  }
  if {[llength $cells] == 1 && $same_pins} {
    $inst swapMaster [[ord::get_db] findMaster $first_master]
    incr swapped
    continue
  }

  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] cell_master pins
    set cell_name [expr {$index == $count - 1 ? $name : "${name}_eco$index"}]
    set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $cell_master] $cell_name]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach {pin source} $pins {
      if {![dict exists $nets $source]} {
        dict set nets $source [odb::dbNet_create [block] "${name}_eco_$source"]
        incr new_nets
      }
      [$cell findITerm $pin] connect [dict get $nets $source]
    }
  }
  incr rebuilt
}
global_connect
set summary [open $build_dir/eco_summary.txt a]
puts $summary "swapped $swapped rebuilt $rebuilt new_nets $new_nets"
dict for {class area} $class_area {
  puts $summary [format "%s added_um2 %.2f" $class $area]
}
close $summary
area_line replacements $frozen_areas
place_and_route_changes $snapshot replace eco
eco_timing replaced $build_dir/eco_summary.txt

# area recovery on paths with slack
set before_recovery [cell_areas]
global_route -start_incremental
set snapshot [layout_snapshot]
repair_timing -recover_power $eco_recover_percent -setup_margin $eco_setup_margin -skip_cell_moves
place_and_route_changes $snapshot recover eco
area_line recovery $before_recovery
eco_timing recovered $build_dir/eco_summary.txt

# setup and hold repair on wires extracted with the kit update's rules, then the hold rule
# The clock tree's cells and sinks are locked, so that the repair's legalizer leaves the tree as it was frozen.
set before_repair [cell_areas]
set locked {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
repair_extracted $eco_setup_margin $eco_hold_margin $kit_rules
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
repair_hold_on_wires $eco_hold_margin $kit_rules eco
area_line repair $before_repair

# fill every row
filler_placement $filler_masters
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $build_dir/eco_route_drc_check.rpt
set report [open $build_dir/eco_route_drc_check.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
set summary [open $build_dir/eco_summary.txt a]
puts $summary "drc $violations"
puts $summary "wiring_faults [wiring_faults]"
close $summary

# The DEF goes out before extraction, because extraction drops the router's patches.
save_stage awa_eco

eco_timing final $build_dir/eco_summary.txt
area_line total $frozen_areas
cell_summary $build_dir/eco_summary.txt
puts [exec cat $build_dir/eco_summary.txt]
