# clocks
create_clock -name clk -period 952 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# mode
# functional mode runs on the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# functional mode never shifts the scan chains
set_case_analysis 0 [get_ports scan_en]

# port budgets
set host_link_delay 380
set back_end_delay 475
set ahb_delay 1250
set scan_delay 380

source [file join [file dirname [info script]] awa.sdc]

# resets
set resets [get_ports {rst_n rst_pa_n rst_pb_n hresetn}]
# the reset pins are asynchronous in functional mode, and one core period bounds each to its synchronizer
# and to the test bypass behind it
set_max_delay -ignore_clock_latency $core_period -from $resets
# The pins are given a clock only so that their paths count as constrained, and the bound above replaces
# the setup check.
set_input_delay {*}$core 0 $resets
set_input_delay {*}$fabric 0 -add_delay [get_ports hresetn]
# asynchronous reset pins have no hold relation to either clock
set_false_path -hold -from $resets
