ECO 11: the kit update on route 16
==================================

ECO 11 is the kit-update ECO on route 16, the frozen design after the retry-hold mend and the clock slew repair
(``make all`` on commit fcf0cbd). The ECO's scripts and settings are those of ECO 10, and the sign-off goal of the
added area is retyped from route 16's 14,322.7 um2.

==========================================  ==================  ==================
Figure (ECO summary unless named)           ECO 10 on route 15  ECO 11 on route 16
==========================================  ==================  ==================
frozen setup SS / hold FF (ps)              41.5 / 8.4          39.7 / 6.4
cells swapped / rebuilt by remapping        24,601 / 14,185     24,757 / 14,224
area of swaps / remaps / repair (um2)       172.4 / 172.7 /     171.0 / 192.3 /
                                            45.5                53.3
area of the recovery pass (um2)             -41.7 (5,659 cells) -32.4 (5,480 cells)
setup at SS after the replacements (ps)     -91.0               -200.7
final setup SS / hold FF (ps)               27.4 / 5.3          29.5 / 7.5
cells, cell area (um2)                      99,242, 14,630.9    99,838, 14,706.9
area added                                  348.9 um2, 2.44%    384.2 um2, 2.68%
router violations, wiring faults            0, 0                0, 0
==========================================  ==================  ==================

After the replacements, setup at SS on the kit update's wires read -200.7 ps, against -91.0 ps on route 15; the
recovery pass took that to -136.5 ps, and the repair closed setup with 53.3 um2. The first build of route 16, before
the clock slew repair, read -195.4 ps at that point. Why the replacements cost about 110 ps more than on route 15 was
not traced.

Sign-off's figures of ECO 11 are in signoff 14 (``awa_eco``).
