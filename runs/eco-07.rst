ECO 07: the kit-update ECO on route 12
======================================

ECO 07 is the ECO stage of commit b07d788 on route 12, made by the same CI run at 4 threads; the trial before the
commit gave the same figures. Its hold passes read the ECO layout extracted with the kit update's rules as the clock
checks do, and repair hold to 7 ps.

========================================  ======================  ======================  ======================
Figure                                    ECO 05 (release 1.1)    ECO 06 (on route 11)    ECO 07 (on route 12)
========================================  ======================  ======================  ======================
frozen cell area (um2)                    13,730.2                13,818.5                13,779.4
added area                                391.3 um2, 2.85%        428.7 um2, 3.10%        354.3 um2, 2.57%
setup WNS SS, router's extraction (ps)    19.0                    35.9                    29.0
hold WNS FF, router's extraction (ps)     11.1                    12.0                    7.6
setup SS / hold FF, sign-off (ps)         31.3 / 5.9              44.2 / 4.09             33.6 / 6.50
delay cells, under 60 ps of setup at SS   5,575, 332              3,145, 0                1,629, 0 (both modes)
cells                                     98,327                  98,156                  96,638
router violations, wiring faults          0, 0                    0, 0                    0, 0
========================================  ======================  ======================  ======================

The hold rule's three passes took out 18 cells under the floor and 1,569, 150 and 2 spare ones, and placed 11, 22
and 8. 222 ends lie under 60 ps of setup at SS, none with a delay cell on its worst path. The sign-off figures come
from ``signoff run signoff/awa_eco.toml --only slack`` on that build. The ECO's area goal in
``signoff/awa_eco.toml`` divides by 13,779.4 um2, route 12's frozen cell area, since b07d788.

Delay cells and the worst setup paths
-------------------------------------

Added after signoff 09, the record run of commit 2166ed9, which rebuilt ECO 07 byte for byte. The delay cells come
from the script of ``make eco-delay-cell-report`` on signoff 09's build (and on ECO 05's database from release 1.1's
release run, signoff 08); the paths are the sign-off command's own, from its setup path reports at SS with the kit
update's wires (the script of ``make signoff-paths`` on the reports of signoff 09 and signoff 08), each cell of the
data path checked against the flow settings' delay-cell rule (master ``HB*`` or an instance named ``hold*``).

==============================  ==========================================  ==========================================
Figure                          ECO 05 (release 1.1, signoff 08)            ECO 07 (signoff 09)
==============================  ==========================================  ==========================================
delay cells                     5,575                                       1,629
their area                      342.44 um2, 2.42% of the cell area          123.87 um2, 0.88% of the cell area
by master                       HB1 4,821, HB2 410, HB3 251, HB4 91,        HB1 387, HB2 60, HB3 40, HB4 14,
                                BUFx2 named hold 2                          BUFx2 793 and BUFx4 335 named hold
worst setup path at SS (func)   +31.3 ps, ``u_port_a.command[67]`` to       +33.6 ps, input ``pa_gnt_ready`` to
                                ``lane_tag[91]`` of port A's issue unit,    ``message[15]`` of port A's link unit,
                                28 cells, one delay cell: ``rebuffer7761``  11 cells, no delay cell
                                (HB1xp67, setup repair's, 59.3 ps)
second worst path at SS (func)  +32.0 ps, ``done_seen_drain[10]`` to        +39.8 ps, ``u_port_a.command[19]`` to
                                ``drain_count[17]`` of port A's release     ``lane_tag[30]`` of port A's issue unit,
                                unit, 22 cells, no delay cell               27 cells, no delay cell
worst setup path at SS (shift)  +6,443.7 ps, one delay cell                 +5,242.8 ps (``scan_en`` to a clock gate's
                                                                            enable), no delay cell
==============================  ==========================================  ==========================================

Release 1.1's worst ECO path carried a delay cell of 59.3 ps at 31.3 ps of setup, under the 60 ps floor (hold 01
counted 332 delay cells under the floor on ECO 05); neither of ECO 07's two worst paths carries one. The clock checks' extraction
(``make eco-delay-cell-report``) ranks the ECO's paths slightly differently: its two worst are
``u_port_a.u_issue.status[9]`` to ``cur_next[30]`` and ``cur_next[21]`` at +34.6 and +36.4 ps, also without delay cells,
and reads more than +36.4 ps on the ``pa_gnt_ready`` path.
