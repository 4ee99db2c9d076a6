source [file dirname [info script]]/setup.tcl
read_physical
read_def $build_dir/6_final.def

# supply straps and fillers would hide the routing
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $build_dir/final.png
