ECO 05: the kit-update ECO on route 10
======================================

ECO 05 is the ECO stage of commit db3d06f (unchanged since ECO 03) on route 10, made by the clean build of signoff 07
at 4 threads. The ECO keeps the frozen tree.

========================================  ======================  ======================
Figure                                    ECO 04 (on route 09)    ECO 05 (on route 10)
========================================  ======================  ======================
frozen cell area (um2)                    13,704.4                13,730.2
frozen setup SS / hold FF, kit update     22.5 / 8.9              38.5 / 8.9
banned instances replaced                 35,347                  35,355
swaps / remaps (um2)                      153.1 / 156.1           152.6 / 156.4
area recovery (um2)                       -47.1                   -53.0
repair (um2), hold buffers                136.4, 2,065            135.3, 2,055
added area                                398.5 um2, 2.91%        391.3 um2, 2.85%
setup WNS SS, router's extraction (ps)    17.2                    19.0
hold WNS FF, router's extraction (ps)     11.2                    11.1
router violations, wiring faults          0, 0                    0, 0
========================================  ======================  ======================

Setup and hold are read on the router's extraction with the kit update's rules. The ECO's area goal in
``signoff/awa_eco.toml`` divides by 13,730.2 um2, route 10's frozen cell area, since commit db3d06f. The project's
check of the ECO and the ECO netlist's equivalence ran in signoff 07.
