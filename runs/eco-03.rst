ECO 03: the ECO's incremental route kept off M1
===============================================

ECO 03 is the ECO stage of commit 0f59c9a on the same frozen database as ECO 02 (route 08, rebuilt from a clean clone
of c91b29e), at 4 threads, 18 minutes. The only change is the incremental route's bottom layer, M2 in place of M1,
because ECO 02's sign-off found 12 markers of V0.M1.AUX.3 at the router's M1 pin-access patches over replacement
cells.

========================================  ==================  ==================
Figure                                    ECO 02              ECO 03
========================================  ==================  ==================
banned instances left                     0                   0
swaps / remaps (um2)                      151.8 / 155.8       151.8 / 155.8
area recovery (um2)                       -55.6               -53.1
repair (um2), hold buffers                112.8, 1,679        115.1, 1,697
added area                                364.8 um2, 2.50%    369.5 um2, 2.53%
setup WNS SS, router's extraction (ps)    9.2                 18.6
hold WNS FF, router's extraction (ps)     11.0                10.7
router violations, wiring faults          0, 2 loops          0, 0
V0.M1.AUX.3 markers (sign-off deck)       12                  0
========================================  ==================  ==================

``make eco-check`` passes (0 banned, 22 macros and 645 pins unmoved, 2.53% added) and its self-test fails on each bad
copy. The sign-off command's DRC check alone (``signoff run signoff/awa_eco.toml --only drc``, on the same 76 windows)
found no V0.M1.AUX.3 marker. Its only failure was the pending row of that rule, which nothing failed under, and
which was then removed. The ECO netlist proves equal to the synthesized netlist in 79 s (``make eco-equiv``), and the
hand-off views of this database were built (``make eco-views``).

The whole sign-off of this database was started in its own clone after the change (signoff-eco-02).
