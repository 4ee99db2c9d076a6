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
