Clock ECO 01: the tap delay chains sized again on extracted wires
=================================================================

Clock ECO 01 is a fourth attempt at the insertion delay of ``clk``, tried on copies of route 08's databases and not
adopted. The tree stage delays the early taps with chains of buffers sized on placement estimates, and route 06
found those taps 20 to 55 ps later once extracted. The trial sizes the chains again on the routed layout.

Global route first
------------------

The first place judged was global route, before the repair there. Global-route wires read every tap 27 to 57 ps
later than the extraction of the final layout, in two groups: 46 to 50 ps on the west taps (columns 0 and 1) and 23
to 25 ps on the east ones. Below the chain input the two agree within 4 to 8 ps, so the error lies in the trunk and
H-tree nets on M6 and M7 with their wide rule. Balancing at global route would set the west against the east by
about 25 ps, so the trial moved to the routed database.

The routed database
-------------------

Each round writes DEF, extracts it as the clock checks do (timing views and constraints loaded), and reads that
SPEF back. The layout tool's own extraction read the clock 8 to 20 ps lower, and not by a constant amount. On the
SPEF of the clock checks the two tools agreed within 0.4 ps.

Route 06's figure of 369 ps for the deepest undelayed tap counts its registers only. The SRAM clock pins below the
taps land 6 to 28 ps after their tap's registers, so chains aimed at 369 ps left the SRAMs latest (385.3 ps). The
second round therefore fed 32 SRAM buffers from one tree level higher.

========================================  =======================  =======================  =======================
Figure                                    route 08                 round 1: chains, SRAM    round 2: SRAM feeds,
                                                                   buffer sizes             hold repair
========================================  =======================  =======================  =======================
insertion SS / TT / FF (ps)               407.2 / 314.6 / 258.3    385.3 / 299.5 / 248.0    373.6 / 290.2 / 240.2
skew SS / TT / FF (ps)                    52.2 / 39.1 / 32.4       47.0 / 35.4 / 28.3       35.5 / 26.2 / 20.7
insertion SS with the kit update (ps)     414.9                    393.5                    381.4
setup WNS SS, router (ps)                 24.1                     10.2                     3.6
hold WNS FF, router (ps)                  8.9                      -6.7                     8.6
tree pins over 60 ps at SS                117                      not read                 120
cells                                     94,520                   94,507                   94,662
========================================  =======================  =======================  =======================

Round 1 removed 13 delay buffers and sized the rest and the 38 SRAM buffers again. Round 2 trimmed the chains and
moved the SRAM feeds, rerouted 98 nets, and the repair added 155 hold buffers. Overflow stayed 0 and the router
reported no violation.

Not adopted
-----------

The trial meets 380 ps on the kit's wires but not with the kit update's (381.4 ps), and it takes 20 ps of setup
margin (3.6 ps left at SS, on ``u_rst_core.stage3`` to ``u_port_a.command[122]``, whose capture clock arrives 35 ps
earlier). Its removals and feed moves rest on fixed delay predictions, it needs two extraction round trips, and shift
mode, the layout check, equivalence and sign-off were not run on it. The tree slew miss at the trunk's corner buffer
(72.8 ps) is unchanged. The scripts stayed outside the repository.

The cause is now located more closely: the placement estimate of the trunk and H-tree wires, and the SRAM clock pins
one level below the registers. The fix that the trial points to belongs in the tree stage: feed the SRAM buffers a
level higher, and size the chains with the trunk's wires read as routed.
