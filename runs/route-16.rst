Route 16: the frozen design after the retry-hold mend
=====================================================

Route 16 is the frozen layout of 4d782fd and later, built by ``make all`` at the flow's thread counts. The change of
4d782fd (bench-04) is an RTL change of the frozen design, so the layout was built again from synthesis. The outline,
pins, macro places, power grid, clock tree script and settings are those of route 15, and no trial came first. The
routed layout of that build left one branch net of the clock tree over the clock slew bound, so a clock slew repair
stage on the routed layout (fcf0cbd) was added before the final stage, and the final stage, the kit-update ECO and the
views were run again from it. A sign-off run of ``awa`` on that first build, begun before the clock checks had read
it, was stopped after its IR check, once the slew miss was known; it had passed the 23 checks it had finished and
recorded nothing.

=============================================  ==============  ==============
Figure                                         route 15        route 16
=============================================  ==============  ==============
RTL                                            ca6fe72         4d782fd
cells at synthesis                             83,409          83,450
setup / hold after the tree, estimates         +43.9 ps        +45.6 / 5.0 ps
setup / hold at global route                   +18.0 / 5.0 ps  +43.5 / 5.0 ps, no overflow
setup / hold after routing, router's           +50.6 / 8.3 ps  +58.1 / 8.5 ps
extraction
setup / hold after the clock slew repair       not run         +58.1 / 5.9 ps
cells, cell area after routing                 96,428,         96,715,
                                               14,282.0 um2    14,322.7 um2
router violations                              0               0
=============================================  ==============  ==============

Synthesis gives 41 cells more than for route 15. The worst setup path at SS on the router's extraction runs from
port A's lock cursor (``cur_next[13]``) to a lane register's tag (+58.1 ps). The path from port B's wait index
through the index compare into a pool entry's hold, route 15's worst, reads +63.9 ps.

Clock slew repair
-----------------

Before the repair the project's clock slew check read 64.3 ps at SS, over the bound of 60 ps, at six input pins of
branch net ``clknet_branch_5_2_1`` in both modes: its ``BUFx24`` drives 15 loads spread over 30 um, and the six at
its west end, 18 to 22 um from the driver, include the two SRAM clock gates of bank 1 (``ICGx8DC``, 3.5 to 5.7 fF
each). The tree stage groups a branch's loads by count and span alone, on placement estimates, and this group met
both bounds (15 of 16 loads, 30 of 32 um).

The stage (``flow/clock_slew_eco.tcl``) split that net alone, the only one over its target of 56 ps: 7 of the 15
loads went to a copy of the driver at their centre, fed from the same sub-tap net, and three nets were routed again.

==============================================  ==============  ==============
Figure                                          before          after
==============================================  ==============  ==============
worst tree slew at SS, stage's extraction (ps)  63.6            45.8
setup at SS / hold at FF, router's extraction   +58.1 / 8.5 ps  +58.1 / 5.9 ps
==============================================  ==============  ==============

The project's clock checks on the final layout (``make clock-report clock-slew``, run by ``make signoff``):

==========================================  ==================  ==================
Figure                                      route 15            route 16
==========================================  ==================  ==================
insertion at SS (ps)                        364.6               370.1
insertion at SS with the kit update (ps)    371.8               376.6
skew at SS / TT / FF (ps)                   52.6 / 42.3 / 35.6  56.8 / 43.9 / 37.3
skew at SS with the kit update (ps)         54.0                57.5
worst tree slew at SS, both modes (ps)      47.8                46.4, at bank 13's SRAM read gate output
worst slew at a sink at SS (ps)             35.4                35.9, at a bank SRAM's read clock
==========================================  ==================  ==================

With the kit update the insertion keeps 3.4 ps under the bound of 380 ps, less than the 7 ps that the clock budget
keeps for sign-off's own timing, and the skew at SS keeps 2.5 ps under 60 ps. The tree's stage delays were not read
against the budgets.

The project's checks and sign-off's figures of route 16 are in signoff 14, which ran on this build.
