ECO 10: the kit update on route 15
==================================

ECO 10 is the kit-update ECO on route 15, the frozen design after the next-group mend (``make all`` on a clean
checkout of ca6fe72). The ECO's scripts and settings are those of ECO 09, and the sign-off goal of the added area is
retyped from route 15's 14,282.0 um2 (5790a57).

==========================================  ==================  ==================
Figure (ECO summary unless named)           ECO 09 on route 14  ECO 10 on route 15
==========================================  ==================  ==================
frozen setup SS / hold FF (ps)              38.5 / 8.5          41.5 / 8.4
cells swapped / rebuilt by remapping        25,337 / 13,713     24,601 / 14,185
area of swaps / remaps / repair (um2)       168.7 / 149.1 /     172.4 / 172.7 /
                                            190.6               45.5
area of the recovery pass (um2)             0                   -41.7 (5,659 cells)
setup at SS after the replacements (ps)     -105.7              -91.0
final setup SS / hold FF (ps)               28.8 / 7.2          27.4 / 5.3
cells, cell area (um2)                      101,718, 14,878.7   99,242, 14,630.9
area added                                  508.4 um2, 3.54%    348.9 um2, 2.44%
router violations, wiring faults            0, 0                0, 0
==========================================  ==================  ==================

The replacements cost 91 ps at SS on the kit update's wires, against 144 ps on route 14. The area recovery pass
changed 5,659 cells and gave back 41.7 um2, where on route 14 it changed none; the cause of that difference was not
traced. The repair then closed setup in two rounds (-0.2 ps, then +27.4 ps on its own extraction) with 45.5 um2,
against 190.6 um2 on route 14.

Sign-off's figures of ECO 10 are in signoff 13 (``awa_eco``).
