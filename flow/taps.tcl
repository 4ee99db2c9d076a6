source [file dirname [info script]]/setup.tcl
load_stage 2_3_pins

# Rows beside a macro that come out shorter than row_min_width are dropped, because the tap
# cell would not fit them and their cells would sit beyond the tap distance.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 2_4_taps
