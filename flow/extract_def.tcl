source [file dirname [info script]]/setup.tcl

# one DEF extracted with the given rules, as for the clock checks
load_layout_def
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
