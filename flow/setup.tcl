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
