ECO 09: the kit update on route 14
==================================

ECO 09 is the kit-update ECO on route 14, the frozen design with the mended lane issue (``make all`` on a clean
checkout of d5bb9b8). The ECO's scripts and settings are those of ECO 08, and the sign-off goal of the added area is
retyped from route 14's 14,370.2 um2.

==========================================  ==================  ==================
Figure (ECO summary unless named)           ECO 08 on route 13  ECO 09 on route 14
==========================================  ==================  ==================
frozen setup SS / hold FF (ps)              35.8 / 8.5          38.5 / 8.5
cells swapped / rebuilt by remapping        23,030 / 13,230     25,337 / 13,713
area of swaps / remaps / repair (um2)       151.7 / 186.3 /     168.7 / 149.1 /
                                            159.3               190.6
setup at SS after the replacements (ps)     -171.8              -105.7
final setup SS / hold FF (ps)               30.0 / 7.8          28.8 / 7.2
cells, cell area (um2)                      97,754, 14,413.9    101,718, 14,878.7
area added                                  497.3 um2, 3.57%    508.4 um2, 3.54%
router violations, wiring faults            0, 0                0, 0
==========================================  ==================  ==================

The repair on the kit update's wires closed setup in two rounds (+5.3 ps, then +28.6 ps on its own extraction). The
area recovery pass before it changed no cell, as the ECO summary shows, where ECO 08's gave back area; this was not
traced. On trial 14a (see route-14) the replacements cost the issue logic 185 ps and the repair ended at -30.4 ps.
With the OPEN's compare taken off the issue choice, they cost 144 ps and the repair closes.

Sign-off's figures of ECO 09 are in signoff 12 (``awa_eco``).
