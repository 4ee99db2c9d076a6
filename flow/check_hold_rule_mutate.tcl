source [file dirname [info script]]/setup.tcl

# a copy of the routed layout with a delay cell put back on the worst setup path, for the hold-rule check's self-test
read_corners $corner_libraries
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
set end [get_property $path endpoint]
set cell [insert_buffer -buffer_cell [lindex [dict keys $delay_cell_delays] 0] -load_pins $end -buffer_name bad_delay -net_name bad_delay]
puts "delay cell [get_full_name $cell] before [get_full_name $end], whose setup was [format %.1f [get_property $path slack]] ps"
write_db $::env(CHECK_COPY)
