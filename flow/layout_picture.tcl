source [file dirname [info script]]/setup.tcl
read_physical
read_def $build_dir/6_final.def

set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# trunk to sub-taps, and the levels below them
set top_nets {}
set leaf_nets {}
foreach net [[block] getNets] {
  set name [$net getName]
  if {[regexp {^clknet_(trunk|centre|htree|tap|subtap)_} $name]} {
    lappend top_nets $name
  } elseif {[string match clknet_* $name]} {
    lappend leaf_nets $name
  }
}
if {$top_nets eq ""} {
  error "no trunk, centre, H-tree, tap or sub-tap clock nets in $build_dir/6_final.def"
}

# cells and macros as outlines, without any layer
set hidden {{Instances/Physical/Fill cell} Instances/Physical/Welltap Misc/Instances/Names {Misc/Scale bar}
  {Shape Types/Pins}}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend hidden Layers/[$layer getName]
  }
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Highlights are drawn only while the gui is up, so both pictures are taken inside it. gui::show returns when
# the block ends and passes its errors on. The last argument keeps the user's saved gui settings out.
# Highlight groups 7, 1 and 4 are blue, yellow and red.
set die [[block] getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set cells $build_dir/layout_cells.png
set tree $build_dir/layout_tree.png
gui::show {
  gui::set_display_controls Misc/Background color white
  foreach name $macros {
    gui::highlight_inst $name 7
  }
  foreach name $leaf_nets {
    gui::highlight_net $name 1
  }
  save_image -area $area -width 1600 {*}$options $cells

  gui::clear_highlights 1
  gui::clear_highlights 7
  foreach name $top_nets {
    gui::highlight_net $name 4
  }
  save_image -area $area -width 1600 {*}$options $tree
} false false

# The gui draws wires one pixel wide, which the half-size copy all but loses. The upper tree is therefore
# taken from the second picture by its colour, widened to three pixels and laid over the first in solid red.
# Grey pixels of the first, which are the cell outlines, are paled so that the macros and nets stand out.
# The PNG is written without a time stamp, so that a rerun gives the same file.
exec convert $cells ( +clone -fill white -colorize 45% ) \
  ( $cells -colorspace HSL -channel G -separate +channel -threshold 15% -negate ) -composite \
  ( $tree -colorspace HSL -channel G -separate +channel -threshold 20% \
    -morphology Dilate Disk:1.5 -background #c00000 -alpha shape ) -compose Over -composite \
  -define png:exclude-chunks=date,time $build_dir/layout.png
file delete $cells $tree
