source [file dirname [info script]]/setup.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# The port budgets refer to the register nearest the mean clock arrival, so the routed wires are read first.
read_corners $corner_libraries
read_db $::env(VIEWS_DB)
read_spef $views_dir/awa.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_sdc -digits 3 $views_dir/awa_$mode.sdc
