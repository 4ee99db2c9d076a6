source [file dirname [info script]]/setup.tcl
read_physical
read_def $build_dir/3_place.def

# the grid's straps would hide the cells and macros
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
