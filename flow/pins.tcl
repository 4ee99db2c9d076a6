source [file dirname [info script]]/setup.tcl
load_stage 2_2_macros

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# track offset and pitch of the pin layers
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

proc on_track {layer value} {
  global tracks
  lassign [dict get $tracks $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins go in bus order at an even pitch between two points of one edge, alternating over the side's layers.
proc spread {names side from to layers} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer [expr {$from + $index * $pitch}]]
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

# host ports on the west and east edges
foreach port {pa pb} side {west east} {
  set names [concat [bus ${port}_cmd_valid] [bus ${port}_cmd_ready] [bus ${port}_cmd_data*] \
    [bus ${port}_gnt_valid] [bus ${port}_gnt_ready] [bus ${port}_gnt_data*]]
  spread $names $side 6.0 [expr {$die_height - 2.0}] $pin_hor_layers
}

# back end on the north edge, above the commit log and sender
set names [concat [bus be_valid] [bus be_ready] [bus be_data*]]
spread $names north [expr {0.3 * $die_width}] [expr {0.7 * $die_width}] $pin_ver_layers

# AHB-Lite, resets and test on the south edge centre
set names {}
foreach pattern {hclk hresetn hsel htrans* hwrite hsize* hburst* hprot* hready haddr* hwdata* hreadyout hresp hrdata*
                 rst_n rst_pa_n rst_pb_n test_mode scan_en scan_in* scan_out*} {
  set names [concat $names [bus $pattern]]
}
spread $names south [expr {0.25 * $die_width}] [expr {0.75 * $die_width}] $pin_ver_layers

# core clock at the south-west corner, on the trunk layer
set clock_layer [lindex $pin_ver_layers end]
place_pin -pin_name clk -layer $clock_layer -location [list [on_track $clock_layer $clock_pin_corner] 0] \
  -force_to_die_boundary -placed_status

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a side: $unplaced"
}

save_stage 2_3_pins
