source [file dirname [info script]]/setup.tcl

# A report, not a check: the delay cells of one database by master with their area, and the worst setup paths
# at SS in one mode with the delay cells that each still carries. REPORT_SPEF, when given, is the clock checks'
# extraction of the same database; without it only the cell figures are written.
set mode $::env(REPORT_MODE)
set paths_wanted [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 2}]
read_corners {SS SS}
read_db $::env(REPORT_ODB)

set cells [delay_cells]
set by_master {}
set area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr by_master [$master getName]
  set area [expr {$area + $cell_area}]
}
puts [format "DELAY_CELLS %d area %.2f" [llength $cells] $area]
foreach master [lsort [dict keys $by_master]] {
  puts [format "MASTER %s %d" $master [dict get $by_master $master]]
}

if {![info exists ::env(REPORT_SPEF)]} {
  exit
}

set delay_cell_set {}
foreach inst $cells {
  dict set delay_cell_set [$inst getName] [[$inst getMaster] getName]
}

set ::clock_tree_built 1
read_constraints
read_spef $::env(REPORT_SPEF)

# One path an end, the worst ends first; each point of the data path with its delay, a delay cell marked.
set rank 0
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count $paths_wanted -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  if {$rank > $paths_wanted} {
    break
  }
  puts [format "PATH %d %s slack %.1f from %s to %s" $rank $mode [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set previous {}
  set carried 0
  set carried_delay 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_full_name [$pin instance]]
      set delay [expr {$arrival - $previous}]
      if {[dict exists $delay_cell_set $inst]} {
        incr carried
        set carried_delay [expr {$carried_delay + $delay}]
        puts [format "  DELAY_CELL %s %s %.1f" $inst [dict get $delay_cell_set $inst] $delay]
      } else {
        puts [format "  CELL %s %s %.1f" $inst [get_property [$pin instance] ref_name] $delay]
      }
    }
    set previous $arrival
  }
  puts [format "  CARRIES %d delay cells, %.1f ps" $carried $carried_delay]
}
if {$rank == 0} {
  puts "ERROR: no setup path at SS"
  exit 1
}
