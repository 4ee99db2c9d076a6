set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set_thread_count 8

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

proc read_timing {} {
  global lib_dir vt_flavors macro_masters corner_slow
  foreach flavor $vt_flavors {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_slow}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner_slow}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner_slow}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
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
