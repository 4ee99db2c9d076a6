# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# mode
# test mode takes the resets from their pins and opens every clock gate to scan_en
set_case_analysis 1 [get_ports test_mode]
# shift mode runs every scan flop from its scan input, held at the flops' enable pins rather than at scan_en,
# because the timer passes no rising clock edge through a clock gate whose test enable is held at 1
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]

# port budgets
set host_link_delay 3000
set back_end_delay 3000
set ahb_delay 3000
set scan_delay 3000

source [file join [file dirname [info script]] awa.sdc]

# scan enable
# scan_en still reaches the clock gates' test enables, timed against clk; the crossing bound covers hclk's gates
set_input_delay {*}$core -max $scan_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# resets
# The tester holds every reset deasserted while the chains shift. The registers take their scan inputs then, and
# test_mode bypasses the reset synchronizers, so the synchronizers' first stages capture nothing that is used.
set_case_analysis 1 [get_ports {rst_n rst_pa_n rst_pb_n hresetn}]
