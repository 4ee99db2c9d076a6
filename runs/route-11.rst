Route 11: hold repair by the setup-floor rule
=============================================

Route 11 is the frozen design of commit 253093e, built by the local CI run on a clean clone of that commit at the
flow's thread counts (a clean build of the same flow gave the same DEF). The clock tree is release 1.1's. Setup and
electrical repair no longer use delay cells, setup is repaired to 25 ps, and hold is repaired by the specification's
rule after the tree, on the global routes and on the extracted wires (see the specification's note on hold repair).

======================================  ======================  ======================
Figure, router's extraction             route 10 (release 1.1)  route 11
======================================  ======================  ======================
setup WNS after the tree (ps)           9.9                     47.0
setup / hold on the global routes (ps)  32.3 / 0.3              57.8 / 5.0
setup / hold, extracted (ps)            47.7 / 8.9              61.4 / 10.0
delay cells                             3,281                   1,629
of them under 60 ps of setup at SS      1                       0 (both modes)
cells / cell area                       94,014 / 13,730.2 um2   94,391 / 13,818.5 um2
overflow, router violations             0, 0                    0, 0
insertion / skew at SS (ps)             355.6 / 42.5            356.1 / 43.1
insertion / skew with the kit update    362.6 / 43.3            363.1 / 44.0
worst tree slew at SS (ps)              53.6                    52.5
======================================  ======================  ======================

The delay cells of route 11 are the hold repair's alone: 1,116 buffers (``BUFx2``, ``BUFx4``) that the router's
repairs put in as hold cells and the rule kept, and 513 delay masters that the flow placed, 116.6 um2 in all. After
the tree the rule placed 453 cells in two rounds, and on the global routes 104. On the extracted wires the router's
repair ran first, then three passes of the rule: the first took out 1,663 cells whose hold kept the 10 ps margin
without them and placed 39, the second took out 46 and placed 11, and the third took out 2. So the router's own repair
on extracted wires puts in far more than the ends need. The trial runs before this commit, from route 10's placement, showed the cost of the alternatives: with no
setup margin, setup repair stopped at 15 ps on the global routes and 33 ps extracted, and the ECO on that frozen design
reached 10.9 ps with its old 5 ps margin, so both margins were raised to 25 ps.

The two worst setup paths at SS and the delay cells on them:

=====================================================================  ==========  =====================
End (start)                                                            Setup (ps)  Delay cells
=====================================================================  ==========  =====================
``u_port_b.u_group_ram.u_ram/addr_in[7]`` (``read_pointer[4]``)         61.4        ``hold25680``
``u_csr.replays_b[28]`` (``u_port_b.u_issue.ev_replay``)               74.8        none
=====================================================================  ==========  =====================

The SRAM's address input has a 50 ps hold time, so its path keeps one delay cell, with the path above the floor. The
project's checks of route 11 ran in that CI run (20 passed, none failed or listed), among them the hold-rule check with
its self-test and the clock report. Sign-off has not been run on route 11.
