source [file dirname [info script]]/setup.tcl

# routed layout at the fast corner
read_physical
read_corner_views FF
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_constraints

set report [open $::env(HOLD_REPORT) w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}
out "layout $::env(HOLD_DEF)"
out "parasitics $::env(HOLD_SPEF)"
out "view $::env(HOLD_LIBERTY)"
out "common path pessimism removal: [expr {[sta::crpr_enabled] ? "on" : "off"}], mode [sta::crpr_mode]"

# register to register
# Paths start at the register clock pins of both clocks; paths to output ports are left out.
set clock_pins [all_registers -clock_pins]
set clock_port [get_ports clk]
set data_inputs [all_inputs -no_clocks]

# worst end, removed pessimism, ends under 0 and 5 ps
proc register_hold {} {
  global clock_pins build_dir
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -from $clock_pins -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {![[$path_end pin] is_top_level_port]} {
      set worst [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
      break
    }
  }
  report_checks -path_delay min -from $clock_pins -to [lindex $worst 0] > $build_dir/clock_input_hold_path.txt
  set source [open $build_dir/clock_input_hold_path.txt]
  set removed 0.0
  regexp {(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} [read $source] -> removed
  close $source
  set under_0 0
  set under_5 0
  foreach path_end [find_timing_paths -path_delay min -from $clock_pins -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 5] {
    if {![[$path_end pin] is_top_level_port]} {
      incr under_5
      if {[$path_end slack] < 0} {
        incr under_0
      }
    }
  }
  return [list [get_full_name [lindex $worst 0]] [lindex $worst 1] $removed $under_0 $under_5]
}

# worst input hold by clock
proc input_hold {} {
  global data_inputs
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -from $data_inputs -group_path_count 1] {
    dict set worst [get_name [$path_end target_clk]] [expr {[$path_end slack] * 1e12}]
  }
  return $worst
}

# transition at the clk pin
# set_input_transition does not replace the constraints' driving cell in this timer, so other driving cells
# give the clk pin other transitions. The rising edge is the active one.
out ""
out [format "%-22s %10s %10s %10s %6s %6s %10s %10s  %s" driver clk_rise_ps worst_ps crpr_ps "<0" "<5" input_clk input_hclk "worst end"]
set drivers {BUFx16f_ASAP7_75t_L 0 BUFx4_ASAP7_75t_R 0 INVx1_ASAP7_75t_SL 0 INVxp67_ASAP7_75t_R 40}
foreach {cell input_transition} $drivers {
  set_driving_cell -lib_cell $cell -pin Y -input_transition_rise $input_transition \
    -input_transition_fall $input_transition $clock_port
  lassign [register_hold] end worst removed under_0 under_5
  set inputs [input_hold]
  set name [expr {$input_transition ? "$cell/$input_transition" : $cell}]
  set transition [get_property $clock_port slew_max_rise]
  out [format "%-22s %10.2f %10.2f %10.2f %6d %6d %10.2f %10.2f  %s" $name $transition $worst $removed \
    $under_0 $under_5 [dict get $inputs clk] [dict get $inputs hclk] $end]
  lappend sweep [list $transition $worst]
}

# back to the constraints' driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_port
sta::set_crpr_enabled 0
lassign [register_hold] end worst removed under_0 under_5
out [format "%-22s %10.2f %10.2f %10s %6d %6d %10s %10s  %s" "BUFx4, no removal" \
  [get_property $clock_port slew_max_rise] $worst - $under_0 $under_5 - - $end]
sta::set_crpr_enabled 1

# early and late rising arrival, in ps
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set time {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ " [$path tag]]} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$time eq "" || ($side eq "min" ? $arrival < $time : $arrival > $time)} {
          set time $arrival
        }
      }
    }
    $paths finish
    lappend times $time
  }
  return $times
}

# midway, as the port budgets take it
proc middle_arrival {pin clock} {
  lassign [clock_arrival $pin $clock] early late
  return [expr {($early + $late) / 2}]
}

# registers that capture input ports
set input_slacks {}
foreach path_end [find_timing_paths -path_delay min -from $data_inputs -group_path_count 1000000 -endpoint_path_count 1] {
  if {[[$path_end pin] is_top_level_port]} {
    continue
  }
  set clock [get_name [$path_end target_clk]]
  dict set capture_pins $clock [get_full_name [[$path_end target_clk_path] pin]] [[$path_end target_clk_path] pin]
  dict lappend input_slacks $clock [expr {[$path_end slack] * 1e12}]
}

# registers that launch output ports
foreach path_end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1000000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set start [[[$path_end path] start_path] pin]
  set clock [get_name [get_property $path_end startpoint_clock]]
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[sta::is_clock $pin]} {
      dict set launch_pins $clock [get_full_name $pin] $pin
    }
  }
}

# spread of clock arrival against the budgets' mean
out ""
out [format "%-6s %-16s %6s %9s %9s %9s %9s" clock registers pins min_ps mean_ps max_ps budget_ps]
foreach clock {clk hclk} {
  set mean [mean_clock_arrival $clock]
  set reference [lindex [at_mean_arrival $clock] 3]
  foreach {label pins} [list "input capture" [dict get $capture_pins $clock] "output launch" [dict get $launch_pins $clock]] {
    set times [lsort -real [lmap pin [dict values $pins] {middle_arrival $pin $clock}]]
    out [format "%-6s %-16s %6d %9.2f %9.2f %9.2f %9.2f" $clock $label [llength $times] [lindex $times 0] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] $mean]
  }
  out [format "%-6s %-16s %6s %9s %9.2f %9s %9.2f  %s" $clock "reference pin" 1 - \
    [middle_arrival $reference $clock] - $mean [get_full_name $reference]]
}

out ""
foreach clock {clk hclk} {
  set slacks [lsort -real [dict get $input_slacks $clock]]
  out [format "%s input ports: worst hold %.2f ps over %d ends, %d under 0 ps, %d under 5 ps" $clock \
    [lindex $slacks 0] [llength $slacks] [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]] \
    [llength [lmap slack $slacks {if {$slack < 5} {set slack} else continue}]]]
}

# view hold tables by pin, clock and data edge
proc view_hold_tables {file} {
  set source [open $file]
  set templates {}
  set tables {}
  set type {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {[regexp {^\s*index_([12])\("([^"]*)"\)} $line -> axis values]} {
      dict set templates $template $axis [split $values ,]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type {}
    } elseif {[regexp {related_pin : "(\w+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {$type eq "hold_rising" && [regexp {(rise|fall)_constraint\((\w+)\)} $line -> edge table]} {
      set rows {}
    } elseif {$type eq "hold_rising" && [string match {*"*} $line]} {
      foreach {match row} [regexp -all -inline {"([^"]*)"} $line] {
        lappend rows [split $row ,]
      }
      if {[string match {*);*} $line]} {
        dict set tables [list $pin $related $edge] [list [dict get $templates $table 1] [dict get $templates $table 2] $rows]
      }
    }
  }
  close $source
  return $tables
}

# segment and fraction along an axis
proc axis_place {axis value} {
  set index 0
  while {$index < [llength $axis] - 2 && $value > [lindex $axis $index+1]} {
    incr index
  }
  set low [lindex $axis $index]
  return [list $index [expr {($value - $low) / ([lindex $axis $index+1] - $low)}]]
}

# table value as the timer reads it
proc table_value {table clock_transition data_transition} {
  lassign $table clock_axis data_axis rows
  lassign [axis_place $clock_axis $clock_transition] row down
  lassign [axis_place $data_axis $data_transition] column across
  set next_row [expr {$row + 1}]
  set next_column [expr {$column + 1}]
  return [expr {(1 - $down) * (1 - $across) * [lindex $rows $row $column] + (1 - $down) * $across * [lindex $rows $row $next_column] +
    $down * (1 - $across) * [lindex $rows $next_row $column] + $down * $across * [lindex $rows $next_row $next_column]}]
}

# input ports: the block's own hold against the view's
# The block's hold at a port is read from its clock pin to its data pin as the view gives it: the late clock
# latency from the clk pin plus the check, less the early data delay from the data pin, without the clock
# uncertainty, which the chip applies itself.
set view_tables [view_hold_tables $::env(HOLD_LIBERTY)]
foreach clock {clk hclk} {
  set clock_load [lindex [get_pins -of_objects [get_nets $clock] -filter "direction==input"] 0]
  set clock_at_pin($clock) [lindex [clock_arrival $clock_load $clock] 1]
  set clock_slew($clock) [get_property [get_ports $clock] slew_max_rise]
}
set missing 0
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 10 -endpoint_path_count 1] {
      set clock [get_name [$path_end target_clk]]
      set key [list $name $clock $edge]
      if {![dict exists $view_tables $key]} {
        incr missing
        continue
      }
      set points [get_property $path_end points]
      set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
      set block [expr {([$path_end target_clk_delay] + [$path_end margin]) * 1e12 - $clock_at_pin($clock) - $data_delay}]
      set view [table_value [dict get $view_tables $key] $clock_slew($clock) [get_property $port slew_min_$edge]]
      dict lappend gaps $clock [list [expr {$block - $view}] $block $view "$name $edge"]
    }
  }
}

out ""
out "hold at the input ports, block against view (ps, without the block's 10 ps clock uncertainty)"
out [format "%-6s %6s %12s %12s %12s %12s  %s" clock checks view_below worst_gap mean_gap block/view "worst port"]
foreach clock {clk hclk} {
  set sorted [lsort -real -decreasing -index 0 [dict get $gaps $clock]]
  set below [llength [lmap item $sorted {if {[lindex $item 0] > 0} {set item} else continue}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted {lindex $item 0}]] / [llength $sorted]}]
  lassign [lindex $sorted 0] gap block view where
  out [format "%-6s %6d %12d %12.2f %12.2f %5.1f/%5.1f  %s" $clock [llength $sorted] $below $gap $mean $block $view $where]
  dict set worst_gap $clock $gap
}
out "port checks without a view table: $missing"

# summary
set sweep [lsort -real -index 0 $sweep]
set worsts [lsort -real [lmap item $sweep {lindex $item 1}]]
out ""
out [format "register to register: worst hold %.2f to %.2f ps for clk transitions of %.2f to %.2f ps" \
  [lindex $worsts 0] [lindex $worsts end] [lindex $sweep 0 0] [lindex $sweep end 0]]
out [format "input ports: block hold less view hold, at most %.2f ps on clk and %.2f ps on hclk" \
  [dict get $worst_gap clk] [dict get $worst_gap hclk]]
close $report
