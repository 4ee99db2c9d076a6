# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set core_period [get_property [get_clocks clk] period]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# Liberty gives the cells' pins a 320 ps limit but leaves the output ports without one, so repair
# would not bound the nets into them
set_max_transition 320 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# host ports
set host_inputs [get_ports {pa_cmd_valid pa_cmd_data* pa_gnt_ready pb_cmd_valid pb_cmd_data* pb_gnt_ready}]
set host_outputs [get_ports {pa_cmd_ready pa_gnt_valid pa_gnt_data* pb_cmd_ready pb_gnt_valid pb_gnt_data*}]
set_input_delay {*}$core -max $host_link_delay $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max $host_link_delay $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# back end
set_input_delay {*}$core -max $back_end_delay [get_ports be_ready]
set_input_delay {*}$core -min 0 [get_ports be_ready]
set back_end_outputs [get_ports {be_valid be_data*}]
set_output_delay {*}$core -max $back_end_delay $back_end_outputs
set_output_delay {*}$core -min 0 $back_end_outputs

# ahb-lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric -max $ahb_delay $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan pins
# the stitching decides which chain holds the hclk flops, so every scan pin is timed against both clocks.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max $scan_delay $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$fabric -max $scan_delay -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max $scan_delay $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_output_delay {*}$fabric -max $scan_delay -add_delay $scan_outputs
set_output_delay {*}$fabric -min 0 -add_delay $scan_outputs

# register crossing
# clk and hclk are asynchronous. Every path between them ends on a synchronizer or on data that the four-phase
# handshake holds stable, so each is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# a synchronized or held crossing has no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
