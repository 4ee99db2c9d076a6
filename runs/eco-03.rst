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

Sign-off
--------

``signoff run signoff/awa_eco.toml --record`` (signoff-eco-02) ran on this database in a clone of 0f59c9a that held
the frozen layout of route 08 and the ECO's build. It took 65 minutes and wrote 20 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS awa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With the kit update's wires at every corner, setup is +21.7 ps at SS and hold +3.9 ps at FF in both modes (the
router's extraction read 10.7 ps), register clock slew 41.4 ps at TT, port skew 25.2 ps at SS, and IR drop 1.86%.
Pins, pin order, outline and the clock tree are unchanged from the frozen layout, and the ECO's cell area is 1.025
times the frozen design's. The DRC deck ran on the same 76 of 378 windows as for the frozen design. The project's
clock report on the frozen layout gives the insertion delay with the kit update's wires (414.9 ps at SS), which the
ECO keeps with the tree, so the clock miss of the frozen design stands at this level too.
