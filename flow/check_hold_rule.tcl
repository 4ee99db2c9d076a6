source [file dirname [info script]]/setup.tcl

# delay cells against the setup slack of the paths through them, in one mode, judged by check_hold_rule.py
set mode $::env(CHECK_MODE)
read_corners {SS SS FF FF}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(CHECK_SPEF)

set cells [delay_cells]
set delay_cell_set {}
foreach inst $cells {
  dict set delay_cell_set [$inst getName] 1
}

# delay cells on a path and their delays
proc delay_cells_on {path} {
  global delay_cell_set
  set found {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && [dict exists $delay_cell_set [get_full_name [$pin instance]]]} {
      lappend found [get_full_name [$pin instance]] [format %.1f [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $found
}

# The timer's warnings on the parasitics come out here, ahead of the sections that the judge reads.
worst_slack -max
worst_slack -min

puts "FLOOR $hold_setup_floor"
puts "== cells begin"
foreach inst $cells {
  set name [$inst getName]
  set output [output_pin $inst]
  set setup [pin_slack $output max]
  set hold [pin_slack $output min]
  set setup_delay 0.0
  set hold_delay 0.0
  if {$setup ne ""} {
    set setup_delay [cell_delay_on [lindex [find_timing_paths -path_delay max -through $output -corner SS] 0] $name]
  }
  if {$hold ne ""} {
    set hold_delay [cell_delay_on [lindex [find_timing_paths -path_delay min -through $output -corner FF] 0] $name]
  }
  puts [format "CELL %s %s setup %s setup_delay %.1f hold %s hold_delay %.1f" $name [[$inst getMaster] getName] \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] $setup_delay [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $hold_delay]
}
puts "== cells end"
puts "CELLS [dict size $delay_cell_set]"

# ends under the setup floor and the delay cells on their worst path
puts "== ends begin"
foreach path [find_timing_paths -path_delay max -corner SS -slack_max $hold_setup_floor -group_path_count 100000 -endpoint_path_count 1] {
  puts [format "END %s slack %.1f from %s cells %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [delay_cells_on $path]]
}
puts "== ends end"
foreach corner {SS FF} {
  foreach {kind delay} {setup max hold min} {
    puts [format "SLACK %s/%s/%s %.1f" $kind $mode $corner [worst_slack -corner $corner -$delay]]
  }
}
