# functional constraints with three faults, for the layout check's self-test
source [file join [file dirname [info script]] .. constraints func.sdc]
set_false_path -from [get_ports no_such_port]
set_clock_uncertainty -setup 1000 [get_clocks clk]
set_clock_uncertainty -hold 500 [get_clocks clk]
