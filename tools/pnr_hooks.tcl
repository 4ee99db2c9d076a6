# commands of laypnr that OpenROAD lacks, behind the procedures that the flow calls

# setup and hold repair on wires extracted with the given rules, rerouting what it changes
proc repair_extracted {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# open and short wiring faults of the routed nets
proc wiring_faults {} {
  return [check_wiring]
}
