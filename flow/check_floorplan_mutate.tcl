source [file dirname [info script]]/setup.tcl
read_physical
read_def $build_dir/3_place.def

set case $::env(CHECK_CASE)
switch $case {
  turned_macro {
    set bank [lindex [instances_of fakeregfile_128x64] 0]
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setOrient [expr {[$bank getOrient] eq "MY" ? "R0" : "MY"}]
    $bank setLocation $x $y
    $bank setPlacementStatus FIRM
  }
  moved_pin {
    set die [[block] getDieArea]
    place_pin -pin_name pa_cmd_valid -layer M4 -location [list [microns [$die xMax]] [expr {[microns [$die yMax]] / 2}]] \
      -force_to_die_boundary
  }
  default {
    error "unknown case $case"
  }
}

write_def $build_dir/selftest/$case.def
