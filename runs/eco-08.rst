ECO 08: the kit update on route 13
==================================

ECO 08 is the kit-update ECO of commit c12c992 and later on route 13, the frozen design with the macro clock gates
and the bank's register enables (``make eco eco-check eco-hold-rule`` in the cache build of the working tree of
b79bd78, and again in signoff 11 from a clean checkout). The ECO's scripts are those of release 1.2. The frozen
database is new, so the sign-off goal of the added area is retyped from route 13's 13,916.6 um2.

==========================================  ==================  ==================
Figure (ECO summary unless named)           ECO 07 on route 12  ECO 08 on route 13
==========================================  ==================  ==================
frozen setup SS / hold FF, router (ps)      41.3 / 8.5          35.8 / 8.5
cells swapped / rebuilt by remapping        23,197 / 12,671     23,030 / 13,230
area of swaps / remaps / repair (um2)       150.7 / 155.9 /     151.7 / 186.3 /
                                            47.7                159.3
setup at SS after the replacements (ps)     -91.2               -171.8
final setup SS / hold FF, router (ps)       29.0 / 7.6          30.0 / 7.8
cells, cell area (um2)                      96,638, 14,133.6    97,754, 14,413.9
area added                                  354.3 um2, 2.57%    497.3 um2, 3.57%
==========================================  ==================  ==================

The ECO's own check passed: no banned instance left, the 22 macros, 645 pins and the outline unmoved, 497.3 um2
added to 13,916.6 um2 (3.57%, at most 4%), and the hold-rule check found no delay cell on a path under 60 ps of
setup at SS in either mode. Route 13 starts the ECO with 5.5 ps less setup than route 12, and the replacements cost
it 171.8 ps at SS against 91.2 ps, so timing repair adds 159.3 um2 against 47.7. The added area stays under the
bound with 0.43% to spare, against 1.43% on route 12. Why the replacements cost route 13 more was not traced.

Sign-off's figures of ECO 08 are in signoff 11 (``awa_eco``, run signoff-eco-09).
