# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# mode
# test mode takes the resets from their pins and opens every clock gate to scan_en
set_case_analysis 1 [get_ports test_mode]
# shift mode runs every scan flop from its scan input
set_case_analysis 1 [get_ports scan_en]

# port budgets
set host_link_delay 3000
set back_end_delay 3000
set ahb_delay 3000
set scan_delay 3000

source [file join [file dirname [info script]] awa.sdc]

# resets
# The tester holds every reset deasserted while the chains shift. The registers take their scan inputs then, and
# test_mode bypasses the reset synchronizers, so the synchronizers' first stages capture nothing that is used.
set_case_analysis 1 [get_ports {rst_n rst_pa_n rst_pb_n hresetn}]
