source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# Origins go on the M4 track pitch so that the macros' M4 pins sit on track in R0 and MY.
set track_pitch 0.048
proc snap {value direction} {
  global track_pitch
  if {$direction eq "up"} {
    return [expr {ceil($value / $track_pitch - 1e-6) * $track_pitch}]
  }
  return [expr {floor($value / $track_pitch + 1e-6) * $track_pitch}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x up] [snap $y down]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    return [list [microns [$box xMax]] east]
  }
  return [list [microns [$box xMin]] west]
}

set banks [instances_of fakeregfile_128x64]
set logs [instances_of fakeram_256x64]
set tables [instances_of fakeram_256x128]
if {[llength $banks] != 16 || [llength $logs] != 4 || [llength $tables] != 2} {
  error "expected 16 lock-table banks, 4 log macros and 2 group tables, found [llength $banks], [llength $logs] and [llength $tables]"
}

# commit log along the north edge centre
# Two facing pairs around the back-end sender. Each column is a little wider than the shortest row
# that takes a tap, so every log pin looks into logic.
lassign [master_size [lindex $logs 0]] log_width log_height
set log_column [expr {$row_min_width + 2 * $macro_halo + 0.2}]
set log_span [expr {4 * $log_width + 2 * $log_column}]
set x [expr {$core_left + ($core_width - $log_span) / 2}]
set log_bottom [expr {$core_top - $log_height}]
foreach {west east} $logs {
  put $west $x $log_bottom MY
  put $east [expr {$x + $log_width + $log_column}] $log_bottom R0
  set x [expr {[microns [[$east getBBox] xMax]] + $macro_spacing}]
}

# lock-table banks in the middle three fifths
# Facing pairs (MY, R0) around a column of bank logic. Pairs abut back to back, which leaves no row
# between them too short to take a tap.
lassign [master_size [lindex $banks 0]] bank_width bank_height
set bank_left [expr {$core_left + 0.2 * $core_width}]
set pair_pitch [expr {0.6 * $core_width / 4}]
set bank_column [expr {$pair_pitch - 2 * $bank_width}]
if {$bank_column < $row_min_width + 2 * $macro_halo} {
  error [format "bank logic column %.2f um is too narrow for taps" $bank_column]
}
set north_bottom [expr {$log_bottom - $bank_row_gap - $bank_height}]
set south_bottom [expr {$core_bottom + $south_strip}]
set channel [expr {$north_bottom - $south_bottom - $bank_height}]
if {$channel < $crossbar_channel_min} {
  error [format "crossbar channel %.2f um is below %.2f um" $channel $crossbar_channel_min]
}
foreach row [list $north_bottom $south_bottom] start {0 8} {
  set x $bank_left
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {max($x, $bank_left + $pair * $pair_pitch)}]
    set east [lindex $banks [expr {$start + 2 * $pair + 1}]]
    put [lindex $banks [expr {$start + 2 * $pair}]] $x $row MY
    put $east [expr {$x + $bank_width + $bank_column}] $row R0
    set x [expr {[microns [[$east getBBox] xMax]] + $macro_spacing}]
  }
}

# group tables upright against the north edge
# Inset from the port edges with pins facing the centre, so the west and east edges stay free for the port pins.
# The inset splits the rest of the port's fifth evenly, so rows on both sides of the table stay long enough for taps.
lassign [master_size [lindex $tables 0]] table_width table_height
set table_bottom [expr {$core_top - $table_height}]
set table_inset [expr {(0.2 * $core_width - $table_width) / 2}]
if {$table_inset < $row_min_width + 2 * $macro_halo} {
  error [format "group table inset %.2f um leaves rows too short for taps" $table_inset]
}
foreach table $tables {
  if {[string match *port_b* [$table getName]]} {
    put $table [expr {$core_right - $table_inset - $table_width}] $table_bottom R0
  } else {
    put $table [expr {$core_left + $table_inset}] $table_bottom MY
  }
}

# keep-out on the pin side
# Global placement leaves this strip to the hold buffers that the SRAM inputs need later.
foreach inst [concat $banks $logs $tables] {
  set box [$inst getBBox]
  lassign [pin_edge $inst] edge side
  if {$side eq "west"} {
    set region [list [expr {$edge - $macro_halo - $macro_pin_keepout}] [microns [$box yMin]] [expr {$edge - $macro_halo}] [microns [$box yMax]]]
  } else {
    set region [list [expr {$edge + $macro_halo}] [microns [$box yMin]] [expr {$edge + $macro_halo + $macro_pin_keepout}] [microns [$box yMax]]]
  }
  create_blockage -region $region -inst [$inst getName] -soft
}

set report [open $build_dir/macros.txt w]
foreach inst [concat $tables $logs $banks] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
puts $report [format "bank_column_um %.3f" $bank_column]
puts $report [format "crossbar_channel_um %.3f" $channel]
puts $report [format "group_table_inset_um %.3f" $table_inset]
close $report

save_stage 2_2_macros
