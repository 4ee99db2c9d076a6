Route 12: hold repair on the clock checks' parasitics
=====================================================

Route 12 is the frozen design of commit b07d788, built by the local CI run on a clean clone of that commit at the
flow's thread counts; the trial before the commit, from route 11's tree, gave the same cell count and area. It is
route 11's flow with one change on the extracted wires: each pass of the hold rule times the layout on the clock
checks' extraction, made in a session of its own and read back, and repairs hold to 8 ps there (route 11: the
router's own extraction and 10 ps). The stages before detailed routing are route 11's.

======================================  ======================  ======================  ======================
Figure                                  route 10 (release 1.1)  route 11                route 12
======================================  ======================  ======================  ======================
setup / hold, global routes (ps)        32.3 / 0.3              57.8 / 5.0              57.8 / 5.0
setup SS / hold FF after the passes     47.7 / 8.9 (router's)   61.4 / 10.0 (router's)  68.6 / 8.1 (clock
                                                                                        checks' extraction)
delay cells                             3,281                   1,629                   1,087
of them under 60 ps of setup at SS      1                       0                       0 (both modes)
cells / cell area                       94,014 / 13,730.2 um2   94,391 / 13,818.5 um2   93,849 / 13,779.4 um2
overflow, router violations             0, 0                    0, 0                    0, 0
======================================  ======================  ======================  ======================

The router's repair on extracted wires put in about 1,700 cells, of which the first pass took out 1,663 whose hold
kept the margin without them and placed 31 by the rule. The second pass took out 65 and placed 2, and the third
changed nothing. Of the 1,087 delay cells, 604 are the router's buffers (``BUFx2``, ``BUFx4``) and 483 delay masters
placed by the rule. Each pass adds about two minutes for the extraction, and the layout stage of CI took 10 minutes in
place of 4.

Sign-off's slack check (``signoff run signoff/awa.toml --only slack`` on that build) gives +69.1 ps of setup at SS and
+8.06 ps of hold at FF (release 1.1: +51.9 / +7.0; route 11: +69.7 / +3.85). The clock report of the same build:
insertion 356.0 ps at SS (363.0 ps with the kit update), skew 43.1 / 32.3 / 27.4 ps at SS / TT / FF, and the worst
tree slew 52.5 ps at SS, 44.0 ps at TT and 42.4 ps at FF in both modes. No end has less than 60 ps of setup on the
clock checks' extraction, so no path under the floor carries a delay cell. A whole sign-off ran later on the same layout: signoff 09, the record run of
2166ed9, gave SIGNOFF PASS with the same slack figures.

Delay cells and the worst setup paths
-------------------------------------

Added after signoff 09, the record run of commit 2166ed9, which rebuilt route 12 byte for byte (its DEF is identical
to that of the local CI run of 2500862). The delay cells by master with their area come from ``make delay-cell-report``
(its script run on signoff 09's build, and on route 10's database from release 1.1's release run, signoff 08); the
paths are the sign-off command's own, from its setup path reports at SS in both modes (the script of ``make
signoff-paths`` on the reports of signoff 09 and of signoff 08), each cell of the data path checked against the flow settings' delay-cell rule
(master ``HB*`` or an instance named ``hold*``).

==============================  ==========================================  ==========================================
Figure                          route 10 (release 1.1, signoff 08)          route 12 (signoff 09)
==============================  ==========================================  ==========================================
delay cells                     3,281                                       1,087
their area                      198.64 um2, 1.45% of the cell area          77.39 um2, 0.56% of the cell area
by master                       HB1 2,949, HB2 191, HB3 110, HB4 29,        HB1 369, HB2 60, HB3 40, HB4 14,
                                BUFx2 named hold 2                          BUFx2 517 and BUFx4 87 named hold
worst setup path at SS (func)   +51.9 ps, ``done_seen_drain[10]`` to        +69.1 ps, ``u_port_b.u_overflow.read_pointer[4]``
                                ``drain_count[17]`` of port A's release     to the address of port B's group table SRAM
                                unit, 22 cells, no delay cell               (``addr_in``), 16 cells, one delay cell:
                                                                            ``hold25172`` (HB1xp67, 82.3 ps)
second worst path at SS (func)  +52.7 ps, the same start to                 +82.1 ps, ``done_seen_drain[14]`` to
                                ``drain_count[16]``, 22 cells, no delay     ``drain_count[8]`` of port A's release
                                cell                                        unit, 25 cells, no delay cell
worst setup path at SS (shift)  +6,501.1 ps, no delay cell                  +5,214.8 ps (``scan_en`` to a clock gate's
                                                                            enable), no delay cell
==============================  ==========================================  ==========================================

The one delay cell on route 12's worst path is the last cell before the SRAM's address pin, whose view asks 50 ps
of hold at every corner; with it the path keeps 9.1 ps over the 60 ps setup floor, so the rule allows it. Release
1.1's two worst paths carried none, and its only delay cell under the floor lay on another path (hold 01). The clock checks' extraction
(``make delay-cell-report``) finds the same two paths at +68.6 and +82.1 ps.
