ECO 04: the kit-update ECO on the frozen design of release 1.1
===============================================================

ECO 04 is the ECO stage of commit 9049c13 (unchanged since ECO 03) on the frozen database rebuilt with the tree of
release 1.1 (route 09), made by the clean build of signoff 06 at 4 threads. The ECO keeps the frozen tree.

========================================  ======================  ======================
Figure                                    ECO 03 (on route 08)    ECO 04 (on route 09)
========================================  ======================  ======================
frozen cell area (um2)                    14,619.2                13,704.4
frozen setup SS / hold FF, kit update     2.8 / 9.0               22.5 / 8.9
banned instances replaced                 35,234                  35,347
swaps / remaps (um2)                      151.8 / 155.8           153.1 / 156.1
area recovery (um2)                       -53.1                   -47.1
repair (um2), hold buffers                115.1, 1,697            136.4, 2,065
added area                                369.5 um2, 2.53%        398.5 um2, 2.91%
setup WNS SS, router's extraction (ps)    18.6                    17.2
hold WNS FF, router's extraction (ps)     10.7                    11.2
router violations, wiring faults          0, 0                    0, 0
========================================  ======================  ======================

Setup and hold are read on the router's extraction with the kit update's rules. The frozen figures are route 09
read the same way, before any change.

``make eco-check`` in the same run passed: 0 banned instances, 22 macros and 645 pins unmoved, 398.5 um2 added to
13,704.4 um2 (2.91%, at most 4%). The ECO netlist proved equal to the synthesized netlist in 43 s (``make
eco-equiv``). The ECO's area goal in ``signoff/awa_eco.toml`` divides by 13,704.4 um2, route 09's frozen cell area,
since commit 9049c13.

The hold repair added 2,065 delay cells against 1,697 on route 08. Route 09 has 844 fewer hold buffers of its own
(1,407 against 2,251), so the two layouts end with 3,472 and 3,948 hold buffers.
