Route 01: first detailed route, SRAM pins entered from M5
=========================================================

The route stage reads the clock tree of CTS 01 with the SS and FF libraries, routes globally, repairs setup and hold
on the global routes inside an incremental global route, and then routes in detail on M1 to M7 with 8 threads.
Timing is in the functional mode with propagated clocks, 5% OCV, the SRAMs' 10% derate and the port budgets counted
from the mean clock arrival.

The global route ends with 496 tracks over the capacity that the 25% layer adjustment leaves, on 484 gcell edges, and
the router reports free tracks on all of them. The stage therefore judges overflow against the real tracks, which
are counted back from the reported capacity, and that count is 0. The hot edges lie at x = 98 um, between the north
and south bank rows. Timing on the global routes was met after repair, so detailed routing went ahead.

====================================  ==================  ==================
Figure                                global route        after repair
====================================  ==================  ==================
WNS, SS (ps)                          -14.9               13.1
TNS (ps)                              -75.3               0.0
hold WNS, SS and FF (ps)              -16.7               6.2
overflow over real tracks             0                   0
over the adjusted capacity (tracks)   537                 496
====================================  ==================  ==================

The detailed route stopped after 7 rounds with 2,439 markers, because the count no longer fell, and the wiring check
found 53 faults:

.. code-block:: text

   Violations left: 1281 Metal Spacing on M4, 544 Short on M4, 347 Lef58EolKeepOut on M4, 62 Lef58EolKeepOut on M5,
   39 DeadEnd, 33 Cut Spacing on V4, 31 Short on M5, 27 Cut Spacing on V5.

Almost every marker lay on the pin edge of the eight banks that stand in R0 (x = 84.2, 123.5, 162.7 and 201.9 um in
both rows), and about 110 on each. The SRAM pins are 24 nm squares on the macro's edge. In R0 the pin edge falls
on an M5 track (84.252 um for bank 1), so the router entered the pins from M5 through a V4 via whose M4 enclosure
reaches into the macro's M4 obstruction. In MY the edge lies between two M5 tracks and the pins are entered on M4
from the logic side, which is clean.

The route stage now puts an M5 routing blockage 0.12 um wide along the pin edge of every macro before the global
route. With it, the next route (route 02) ended with a single marker. The better fix belongs to the macro step,
which can place the R0 macros half an M5 pitch (24 nm) off the tracks.

Not run here: the fill, the final database and any extracted timing.
