source [file dirname [info script]]/setup.tcl
load_netlist

# instance area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline, 2:1 wide
set site_width 0.054
set row_height 0.27
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
  set core_width [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $build_dir/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "utilization %.4f" $utilization]
close $outline
puts [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]

save_stage 2_1_floorplan
