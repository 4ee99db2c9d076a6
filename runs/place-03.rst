Place 03: synthesis 02 placed, south strip at 8.1 um
===================================================

The netlist of synthesis 02 (82,145 cells) was run through every stage: outline, macros, pins, taps, grid, scan swap,
stitching, timing-driven placement, electrical repair and detailed placement. The south strip was raised from 5.4 to
8.1 um, which keeps the crossbar channel at 12.3 um (over its 10 um floor) and gives the AHB-Lite slave and the 146
south pins more rows. Timing is at SS with the functional constraints, ideal clocks, 5% OCV, the SRAMs' 10% derate
and 30 ps of setup uncertainty.

=====================================  ==============  ==============
Figure                                 strip 5.4 um    strip 8.1 um
=====================================  ==============  ==============
WNS (ps)                               -33.3           -39.6
TNS (ps)                               -419.1          -109.3
failing endpoints                      not counted     10
hold WNS, ideal clocks (ps)            -11.8           -11.7
overflow (tracks)                      465             453
cells, no taps or macros               93,983          94,679
cell area, no taps or macros (um2)     13,159.3        13,213.6
utilization with taps and macros       68.7%           68.9%
=====================================  ==============  ==============

Outline 261.360 x 130.680 um (core), 263.520 x 132.840 um (die), 61.8% at synthesis. The chains hold 19,490 scan
flops: 15 chains of 1,295 or 1,296 on ``clk`` and one of 61 on ``hclk``.

Worst paths
-----------

================================================  ================================================  ========
Startpoint                                        Endpoint                                          Slack ps
================================================  ================================================  ========
``be_ready`` (input)                              ``u_log.log_count[10]``                           -39.6
``be_ready`` (input)                              ``u_log.log_count[9]``                            -28.3
``u_bank[1].u_bank.rel_done_drain_b[1]``          ``u_port_b.u_release.drain_count[8]``             -12.8
``u_port_b.u_release.lane_bank[29]``              ``u_port_b.u_release.drain_count[35]``            -9.3
``be_ready`` (input)                              ``u_log.log_count[7]``                            -7.8
``u_bank[7].u_bank.rel_done_drain_a[0]``          ``u_port_a.u_release.drain_count[35]``            -4.3
``be_ready`` (input)                              ``u_log.log_count[8]``                            -3.9
``be_ready`` (input)                              ``u_log.log_count[6]``                            -3.3
``u_port_a.u_overflow.read_pointer[1]``           ``u_port_a.u_group_ram.u_ram/addr_in[5]``         -0.03
``u_port_b.command[8]``                           ``u_port_b.u_slots.state[695]``                   2.1
================================================  ================================================  ========

The five ``be_ready`` paths leave 412 ps after the 475 ps input budget, and spend them in the 11-bit update of the log
occupancy count (14 cells, no long wire), so they are the RTL's to shorten, for instance by registering
``be_ready`` ahead of the count. The release paths spend about 180 ps getting from a bank of the north row to the release
queue of the other port, about 120 um away, and then 700 ps in the full-adder tree that counts the sixteen banks'
acknowledgements into ``drain_count``. A register stage between the banks' ``rel_done`` and the count would close them. The bank read and both crossbar crossings meet timing (worst bank endpoint +21.4 ps).

Congestion
----------

Global routing leaves 453 tracks of overflow over about 450 gcell edges, all horizontal, counted against the capacity
less the 25% that global routing holds back, and no edge is short of real tracks. By 26 x 13 um tile, the overflow
lies mostly at x = 78 to 104 um from the south edge up to the channel, where banks 9 and 10 stand back to back. Routes
between port A's region and the middle of the block cross the south bank row there on M6 alone, since the macros
obstruct M1 to M4. A smaller share lies beside port A's group table (x = 26 to 78 um, y = 91 to 117 um). The strip
change did not move the total (465 to 453).

Checks
------

The floorplan check passed every item (settings, outline, starting and placed utilization, macro count, legality,
orientation and regions, keep-outs, taps, pins, routing layers, chains), and its self-test failed both bad copies as
expected. The sign-off command's early run on ``build/flow/3_place.def`` passed lock, placement (taps, 94,679 of 94,679
cells), exceptions and constrained, and failed sdc: in the functional mode ``scan_in*`` and ``scan_out*`` carry a
380 ps delay that no port budget of the limits names. That lies with the constraints, not the layout.

A static drop analysis of the placed design at SS (0.63 V), with the default activity and the macros at 3 and 5 mW
(123 mW in all), read 2.40% on VDD and 2.27% on VSS against the 3% target. It rests on default switching activity and
typical SRAM views, so it is an estimate. The sign-off drop, with the workload's activity, has not been run.

Not run at this stage: clock tree, hold repair, routing, and sign-off beyond the early checks.
