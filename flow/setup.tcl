set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Runs repeat exactly at a fixed thread count, which FLOW_THREADS pins (8 unless given).
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $flow_threads

# The router's own repair and wiring commands stand behind procedures of the tools' hook file.
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

proc vt_tag {flavor} {
  return [string map {VT {}} $flavor]
}

proc read_physical {} {
  global lef_dir vt_flavors macro_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_[vt_tag $flavor]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# the cell and macro views of one kit corner (SS, TT or FF), to one analysis corner if named
proc read_corner_views {tag {corner {}}} {
  global lib_dir vt_flavors macro_masters
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavor $vt_flavors {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_211120.lib.gz
    }
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty {*}$option $lib_dir/$master.lib
  }
}

# one corner, the slow one, for the stages before the clock tree
proc read_timing {} {
  global corner_slow
  read_corner_views $corner_slow
}

# several analysis corners, given as a dict of corner name and kit corner
proc read_corners {corners} {
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    read_corner_views $tag $corner
  }
}

proc read_constraints {} {
  global platform_dir dont_use
  read_sdc $::env(FLOW_SDC)
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl

  # the kit leaves the power layers without resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

proc set_layers {} {
  global signal_bottom_layer signal_top_layer clock_bottom_layer routing_adjustment
  set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
  set_global_routing_layer_adjustment $signal_bottom_layer-$signal_top_layer $routing_adjustment
}

proc load_netlist {} {
  global design
  read_physical
  read_timing
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
  read_constraints
}

proc load_stage {name} {
  global build_dir
  read_timing
  read_db $build_dir/$name.odb
  read_constraints
  set_layers
}

# worst slacks and total negative slack, in ps, to a summary file
proc timing_summary {file} {
  set summary [open $file w]
  puts $summary [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $summary [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $summary [format "hold_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $summary
}

# standard cells and their area, without macros, taps and fill, appended to a summary file
proc cell_summary {file} {
  set cells 0
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set summary [open $file a]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  close $summary
}

# the routed or placed DEF at every corner, with the propagated clocks; returns the DEF read
proc load_layout_def {} {
  global build_dir
  read_corners {SS SS TT TT FF FF}
  read_physical
  set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/6_final.def"}]
  read_def $def_file
  set ::clock_tree_built 1
  read_constraints
  return $def_file
}

# pins of the trees below clock nets, through buffers and clock gates: every pin of the tree's nets, and the
# register and macro clock pins among them
proc clock_tree_pins {clock_nets} {
  set tree_pins {}
  set sink_pins {}
  set nets [get_nets $clock_nets]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [get_pins -of_objects [lindex $nets $index]] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {[string match BUF* $cell] || [string match ICG* $cell]} {
        foreach output [get_pins -of_objects $inst -filter "direction==output"] {
          lappend nets [$output net]
        }
      } else {
        lappend sink_pins $pin
      }
    }
  }
  return [list $tree_pins $sink_pins]
}

# The kit update's rules are the kit's with coupling and fringe capacitance scaled on each
# metal layer. Resistance tables (RESOVER) keep their values.
proc scaled_rules {rules scaled} {
  global kit_update_scale
  set source [open $rules]
  set target [open $scaled w]
  set scale 1.0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^Metal (\d+) (\S+)} $line -> level kind]} {
      set layer M$level
      set scale [expr {$kind ne "RESOVER" && [dict exists $kit_update_scale $layer] ? [dict get $kit_update_scale $layer] : 1.0}]
    } elseif {$scale != 1.0 && [llength $line] == 4 && [string is double -strict [lindex $line 1]]} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    }
    puts $target $line
  }
  close $source
  close $target
}

# The kit update's layer values for estimates: the kit's set_layer_rc lines with capacitance scaled as in
# the rules above, one command a layer.
proc kit_update_layer_rc {} {
  global platform_dir kit_update_scale
  set source [open $platform_dir/setRC.tcl]
  set commands {}
  foreach {match layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} [read $source]] {
    set scale [expr {[dict exists $kit_update_scale $layer] ? [dict get $kit_update_scale $layer] : 1.0}]
    lappend commands "set_layer_rc -layer $layer -resistance $resistance -capacitance [format %.5e [expr {$capacitance * $scale}]]"
  }
  close $source
  return $commands
}

# slew, capacitance and fanout repair on every signal net, with the test ports freed from case analysis so
# that the scan enable's tree is repaired too; the ports are held again afterwards
proc electrical_repair {} {
  global test_port_values place_slew_margin
  unset_case_analysis [get_ports [dict keys $test_port_values]]
  repair_design -slew_margin $place_slew_margin
  dict for {port value} $test_port_values {
    set_case_analysis $value [get_ports $port]
  }
}

# Cells are known by name, master and place, nets by their pins. Pins of a master that keep their shapes
# from the master before keep their wires.
proc layout_snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc pin_shapes {master_name} {
  global shapes_of
  if {[info exists shapes_of($master_name)]} {
    return $shapes_of($master_name)
  }
  set shapes {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes_of($master_name) [lsort $shapes]
  return $shapes_of($master_name)
}

# cells that are new or changed since a snapshot, and the nets whose wires no longer fit
proc changes_since {snapshot} {
  lassign $snapshot cells nets
  set changed {}
  set moved {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      lappend changed $inst
      lappend moved $inst
    } elseif {[dict get $cells $name] ne $now} {
      lappend changed $inst
      lassign [dict get $cells $name] master location orient
      if {$location ne [lindex $now 1] || $orient ne [lindex $now 2] || [pin_shapes $master] ne [pin_shapes [lindex $now 0]]} {
        lappend moved $inst
      }
    }
  }
  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [lsort $pins]} {
      dict set touched [$net getName] $net
    }
  }
  return [list $changed [dict values $touched]]
}

# Unchanged cells are locked while the legalizer places the changed ones, then the wires of every net
# that a change reaches are taken off and routed again.
proc place_and_route_changes {snapshot label prefix} {
  global build_dir route_bottom_layer route_top_layer
  lassign [changes_since $snapshot] changed touched
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  lassign [changes_since $snapshot] changed touched
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/${prefix}_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/${prefix}_route_drc_$label.rpt -verbose 1

  set summary [open $build_dir/${prefix}_summary.txt a]
  puts $summary "$label cells_changed [llength $changed] nets_rerouted [llength $touched]"
  close $summary
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# natural order, so that u_bank[10] follows u_bank[9]
proc compare_names {a b} {
  set name_a [$a getName]
  set name_b [$b getName]
  if {[regexp {\[(\d+)\\?\]} $name_a -> index_a] && [regexp {\[(\d+)\\?\]} $name_b -> index_b] && $index_a != $index_b} {
    return [expr {$index_a - $index_b}]
  }
  return [string compare $name_a $name_b]
}

# port behind a net, traced back through buffers and clock gates
proc driving_port {net} {
  global port_of_net
  if {[info exists port_of_net($net)]} {
    return $port_of_net($net)
  }
  set source {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [driving_port [$input getNet]]
          break
        }
      }
    }
  }
  set port_of_net($net) $source
  return $source
}

# delay cells of the hold repair, by master or by name
proc delay_cells {} {
  global delay_cell_masters delay_cell_names
  set found {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    foreach pattern $delay_cell_masters {
      if {[string match $pattern $master]} {
        lappend found $inst
        break
      }
    }
    if {[lindex $found end] eq $inst} {
      continue
    }
    foreach pattern $delay_cell_names {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc output_pin {inst} {
  return [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
}

proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack > 1e6} {
    return ""
  }
  return $slack
}

# delay of one cell on a path: arrival at its output less arrival at its input
proc cell_delay_on {path name} {
  if {$path eq ""} {
    return 0.0
  }
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_full_name [$pin instance]] eq $name && [get_property $pin direction] eq "output"} {
      return [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return 0.0
}

# Delay cells come out where a path through them has less setup than the floor, and where hold at the
# fast corner keeps the margin without their delay. Of a chain, only the cells whose driver stays are taken
# in one pass, because the chain's cells each look spare on their own.
proc take_out_delay_cells {fast_corner hold_margin} {
  global hold_setup_floor
  set floor_cells {}
  set spare_cells {}
  foreach inst [delay_cells] {
    set pin [output_pin $inst]
    set setup [pin_slack $pin max]
    set hold [pin_slack $pin min]
    if {$setup ne "" && $setup < $hold_setup_floor} {
      lappend floor_cells [$inst getName]
      continue
    }
    set delay 0.0
    if {$hold ne ""} {
      set path [lindex [find_timing_paths -path_delay min -through $pin -corner $fast_corner] 0]
      set delay [cell_delay_on $path [$inst getName]]
    }
    if {$hold eq "" || $hold - $delay >= $hold_margin} {
      lappend spare_cells $inst
    }
  }
  set spare_names {}
  foreach inst $spare_cells {
    dict set spare_names [$inst getName] 1
  }
  set taken $floor_cells
  foreach inst $spare_cells {
    set driver_spare 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $spare_names [[$iterm getInst] getName]]} {
        set driver_spare 1
      }
    }
    if {!$driver_spare} {
      lappend taken [$inst getName]
    }
  }
  if {[llength $taken] > 0} {
    remove_buffers {*}$taken
  }
  puts "delay cells taken out: [llength $floor_cells] under the setup floor, [expr {[llength $taken] - [llength $floor_cells]}] spare"
  return [llength $taken]
}

# Each end that misses the hold margin at the fast corner gets a delay cell on the first pin of its shortest
# path, counted back from the end, through which the slow corner keeps the setup floor with the cell's delay
# added. The end's own pin lies after the last fork, and a pin further back is the input of the gate where
# the short path joins the long one.
proc place_delay_cells {fast_corner hold_margin} {
  global hold_setup_floor hold_setup_guard delay_cell_delays
  set chosen {}
  set unplaced 0
  foreach path [find_timing_paths -path_delay min -corner $fast_corner -slack_max $hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set missing [expr {$hold_margin - [get_property $path slack]}]
    set master {}
    dict for {candidate delays} $delay_cell_delays {
      set master $candidate
      if {[lindex $delays 0] >= $missing} {
        break
      }
    }
    set slow_delay [lindex [dict get $delay_cell_delays $master] 1]
    set points [get_property $path points]
    set place {}
    set widest {}
    set widest_setup -1e9
    for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port] || [info exists ::refused_pins([get_full_name $pin])]} {
        continue
      }
      set setup [pin_slack $pin max]
      if {$setup eq "" || $setup - $slow_delay >= $hold_setup_floor + $hold_setup_guard} {
        set place [get_full_name $pin]
        break
      }
      if {$setup > $widest_setup} {
        set widest [get_full_name $pin]
        set widest_setup $setup
      }
    }
    if {$place eq ""} {
      incr unplaced
      set place $widest
    }
    if {$place ne "" && (![dict exists $chosen $place] || [lindex [dict get $delay_cell_delays [dict get $chosen $place]] 0] < [lindex [dict get $delay_cell_delays $master] 0])} {
      dict set chosen $place $master
    }
  }
  # A pin of a cell under dont_touch (clock gates, the tree) refuses the cell, and the next round passes it by.
  set placed 0
  dict for {pin master} $chosen {
    if {[catch {insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name hold -net_name hold_net}]} {
      set ::refused_pins($pin) 1
    } else {
      incr placed
    }
  }
  puts "delay cells placed: $placed, $unplaced of them on the widest pin below the setup floor, [expr {[dict size $chosen] - $placed}] refused"
  return [dict size $chosen]
}

# hold repair by the rule above: take out, then place in rounds, with timing updated by the given command
proc repair_hold_by_rule {fast_corner hold_margin update} {
  global hold_rounds
  set changes [take_out_delay_cells $fast_corner $hold_margin]
  eval $update
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    set placed [place_delay_cells $fast_corner $hold_margin]
    if {$placed == 0} {
      break
    }
    incr changes $placed
    eval $update
  }
  return $changes
}

# The layout as it stands, extracted in a session of its own as for the clock checks and read back. The router's
# own extraction read hold at FF 6 to 8 ps better than sign-off on route 11 and ECO 06, most of it on the clock nets.
proc read_clock_check_parasitics {rules} {
  global build_dir flow_dir
  write_def $build_dir/hold_pass.def
  exec env CLOCK_DEF=$build_dir/hold_pass.def EXTRACT_RULES=$rules EXTRACT_SPEF=$build_dir/hold_pass.spef \
    openroad -no_init -no_splash -exit $flow_dir/extract_def.tcl > $build_dir/hold_pass_extract.log 2>@1
  read_spef $build_dir/hold_pass.spef
}

# The rule on extracted wires, in passes that each route and extract the cells that they change, until a
# pass changes nothing. The session then holds the parasitics of the layout as it stands.
proc repair_hold_on_wires {hold_margin rules prefix} {
  global hold_passes
  for {set pass 1} {$pass <= $hold_passes} {incr pass} {
    read_clock_check_parasitics $rules
    global_route -start_incremental
    set snapshot [layout_snapshot]
    if {[repair_hold_by_rule fast $hold_margin {}] == 0} {
      global_route -end_incremental
      return
    }
    place_and_route_changes $snapshot hold$pass $prefix
  }
  read_clock_check_parasitics $rules
}
