Route 15: the frozen design after the next-group mend
=====================================================

Route 15 is the frozen layout of ca6fe72 and later, built by ``make all`` on a clean checkout at the flow's thread
counts (40 minutes, with the kit-update ECO and the hand-off views of both levels). The change of ca6fe72 (bench-03)
is an RTL change of the frozen design, so the layout was built again from synthesis. The outline, pins, macro
places, power grid, clock tree script and settings are those of route 14, and no trial came first.

=============================================  ==============  ==============
Figure                                         route 14        route 15
=============================================  ==============  ==============
RTL                                            d5bb9b8         ca6fe72
cells at synthesis                             84,426          83,409
setup after the tree, placement estimates      +50.4 ps        +43.9 ps
setup / hold at global route                   not recorded    +18.0 / 5.0 ps, no overflow
setup / hold, router's extraction              +44.6 / 8.4 ps  +50.6 / 8.3 ps
cells, cell area after routing                 97,965,         96,428,
                                               14,370.2 um2    14,282.0 um2
router violations                              0               0
=============================================  ==============  ==============

Synthesis gives 1,017 cells fewer than for route 14, although ca6fe72 adds a register and a 16-bit stamp compare to
each port's lane issue and takes the one-granule term out of the next group's start. The count is 4.3% over the
specification's planned 80,000.

The project's clock checks on this build (``make clock-report clock-slew``, run beside sign-off's ``awa_eco`` run)
read the tree on the clock checks' extraction:

==========================================  ==================  ==================
Figure                                      route 14            route 15
==========================================  ==================  ==================
insertion at SS (ps)                        367.2               364.6
insertion at SS with the kit update (ps)    374.4               371.8
skew at SS / TT / FF (ps)                   52.0 / 41.0 / 33.3  52.6 / 42.3 / 35.6
skew at SS with the kit update (ps)         53.0                54.0
worst tree slew at SS, both modes (ps)      47.4                47.8, at the H-tree root buffer's input
worst slew at a sink at SS (ps)             35.9                35.4, at a bank SRAM's read clock
==========================================  ==================  ==================

With the kit update the insertion keeps 8.2 ps under the bound of 380 ps, more than the 7 ps that the clock budget
keeps for sign-off's own timing. The tree's stage delays were not read against the budgets.

The project's checks and sign-off's figures of route 15 are in signoff 13, which ran on this build.
