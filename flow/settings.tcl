# design
set design awa
set site asap7sc7p5t
set corner_slow SS
set vt_flavors {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}

# floorplan
set core_utilization 0.62
set core_aspect 2.0
set core_margin 1.08

# The outline is frozen at the core of the RTL freeze, and the kit-update ECO keeps it.
# Left empty, the core would be derived from the netlist's instance area at core_utilization.
set core_size {261.36 130.68}

# routing layers
set signal_bottom_layer M2
set signal_top_layer M7
set clock_bottom_layer M4
set supply_top_layer M9
set routing_adjustment 0.25

# macros
set macro_halo 1.08
set macro_pin_keepout 3.0
set bank_row_gap 1.08
set crossbar_channel_min 10.0
set south_strip 8.1

# Pairs stand back to back at least the M4 spacing to wide metal apart, because the log macros'
# M4 obstruction reaches their edges.
set macro_spacing 0.072

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set clock_pin_corner 2.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0
set row_min_width 14.0

# power grid
set supply_volts 0.7
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# A bank SRAM draws about 9 mW at the workload. With M7 and M8 at 21.6 um some banks had no M7 strap above
# them, and their current ran sideways in M6 (4.3% drop). M7 and M8 at 10.8 um bring the worst drop to 1.9%.
# M8 carries no signals, and the M9 pins are unchanged.
set strap_m7 {width 0.544 spacing 1.0 pitch 10.8 offset 2.528}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 4.32 offset 1.0}

# scan
set scan_chains 16
set scan_clocks {clk hclk}
set scan_enable scan_en

# Reset synchronizers are left out whole, other synchronizers lose only their first stage.
set scan_excluded {*u_rst_*.stage* *u_sync_*.stage1*}

# placement
# Flops and clock gates stay LVT when repair or the tree builder resizes them, and a flop without a scan twin
# is never chosen.
# Delay cells are left to hold repair, because setup and electrical repair took them for buffers.
set dont_use {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_*
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL HB*_ASAP7_75t_*}
set place_density 0.70

set place_seed 1
set place_utilization_max 0.75

# The test ports' values in functional mode, held again once their nets are buffered.
set test_port_values {test_mode 0 scan_en 0}

# Repair keeps a fifth of each slew limit in hand for routing, which took the scan_en tree 16% past its limit.
set place_slew_margin 20

# timing corners
# The SRAMs have a typical view only, so the same one serves both corners.
set corner_libraries {slow SS fast FF}

# clock tree
# Clock buffers are LVT. The trunk, H-tree, taps and sub-taps use the strongest, hclk's builder the rest.
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_trunk_buffer BUFx24_ASAP7_75t_L
set cts_subtap_buffer BUFx24_ASAP7_75t_L

# An SRAM clock pin loads 25 fF, about fifty register pins, and its clock gate drives it alone.
set cts_sram_gate_cell ICGx8DC_ASAP7_75t_L
set cts_wire_layer M5
set cts_trunk_layers M6-M7
set cts_max_skew 40

# hclk's builder judges sink slew at SS, where 45 ps came to about 31 ps at TT against the 60 ps bar.
set cts_sink_slew 45
set cts_cluster_size 20
set cts_cluster_diameter 25

# A clock gate is copied by location until each copy drives at most this many registers within this span.
set cts_gate_fanout 16
set cts_gate_span 12.0
set cts_gate_cell ICGx5_ASAP7_75t_L

# The two levels below each sub-tap: fanout and span (um) of a group, and the cell for each fanout up to a bound.
set cts_leaf_fanout 16
set cts_leaf_span 14.0
set cts_leaf_buffers {BUFx8_ASAP7_75t_L 10 BUFx12f_ASAP7_75t_L 16}
set cts_branch_fanout 16
set cts_branch_span 32.0
set cts_branch_buffers {BUFx12f_ASAP7_75t_L 8 BUFx16f_ASAP7_75t_L 12 BUFx24_ASAP7_75t_L 16}
set cts_subtap_fanout 8
# Setup repair aims 25 ps past zero on placement and global routes, where it is cheap. With the repair's
# own delay cells gone, it had stopped at 15 ps there, 33 ps once extracted, 15 below route 10.
set setup_margin 25
set hold_margin 5

# Hold on extracted wires is read on the clock checks' parasitics, which gave release 1.1's sign-off hold to 0.1 ps,
# and repaired to 8 ps there, for at least release 1.1's 7.0 ps in sign-off.
set routed_hold_margin 8

# hold repair
# A delay cell never sits on a path with less setup slack at SS than this floor, in ps.
set hold_setup_floor 60
set delay_cell_masters {HB*}
set delay_cell_names {hold*}
set hold_rounds 4
set hold_passes 3

# A cell goes only where the floor and 10 ps more stay, because routing the new cells moves setup by a few ps.
set hold_setup_guard 10

# Delay cells that hold repair places, smallest first, with their delay in ps at FF (tenth percentile) and
# at SS (ninetieth), as route 10 gave them.
set delay_cell_delays {
  HB1xp67_ASAP7_75t_R {13 56}
  HB2xp67_ASAP7_75t_R {21 121}
  HB3xp67_ASAP7_75t_R {29 136}
  HB4xp67_ASAP7_75t_R {36 167}
}

# Trunk buffers along the south edge from the clk pin, in microns. One more stands at the trunk's corner
# below the centre buffers, whose place sets the H-tree's. At y = 2 the trunk lay on the M6 supply pair at 1.6
# and 2.0 um and ran its first 38 um on M4 at default width; at 4.32 it runs on M6 between two pairs. The
# first buffer stands 26 um east of the pin, which shortens the unrepeated leg to the corner buffer to about
# 112 um, for 45 ps of slew there at TT in place of 64 to 73.
set trunk_points {{30.0 4.32}}

# routing
# Wiring starts at M2, in the ECO too. On M1 the router left pin-access patches over cells' V0 cuts (rule
# V0.M1.AUX.3 in the kit's deck, one marker in signoff 06, which the router's own check does not know).
set route_bottom_layer M2
set route_top_layer M7
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# clock report
set clock_skew_max 60
set clock_insertion_max 380

# the clocks check of sign-off: slew at clock pins, at most 60 ps on ASAP7
set clock_slew_max 60
set kit_update_scale {M1 1.12 M2 1.12 M3 1.12 M4 1.08 M5 1.08 M6 1.08 M7 1.08}
