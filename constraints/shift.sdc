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
# in test mode the reset pins drive the registers directly, so the tester times them like data
set reset_delay 3000
set core_resets [get_ports {rst_n rst_pa_n rst_pb_n}]
set_input_delay {*}$core -max $reset_delay $core_resets
set_input_delay {*}$core -min 0 $core_resets
set_input_delay {*}$fabric -max $reset_delay [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# rst_n and hresetn also reset both halves of the register crossing
set_input_delay {*}$fabric -max $reset_delay -add_delay [get_ports rst_n]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports rst_n]
set_input_delay {*}$core -max $reset_delay -add_delay [get_ports hresetn]
set_input_delay {*}$core -min 0 -add_delay [get_ports hresetn]
