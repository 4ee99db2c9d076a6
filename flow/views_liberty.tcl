source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Only this corner is loaded. With several corners in one session the fast model takes the slow clock-to-output.
read_corner_views $corner
read_db $::env(VIEWS_DB)
read_spef $views_dir/awa.spef

# The model is written from a copy of the constraints without set_driving_cell, because the input driver
# would otherwise be counted into every arc of the clock port.
set sdc_dir $views_dir/work/sdc_$corner
file mkdir $sdc_dir
foreach path [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  set source [open $path]
  set target [open $sdc_dir/[file tail $path] w]
  foreach line [split [read -nonewline $source] "\n"] {
    if {![string match {*set_driving_cell*} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(FLOW_SDC)]

write_timing_model -library_name awa_$corner -cell_name awa $views_dir/awa_$corner.lib
