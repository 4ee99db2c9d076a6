CTS 03: the planned trunk and H-tree
====================================

CTS 03 builds the clock structure of the plan on the placement of place 05's flow (netlist of 87bb036, before the
reset bypass and clock gate changes). Three BUFx24 buffers carry ``clk`` from the south-west pin along the south
edge to the centre tap. The centre drives an H to four quadrant buffers, and each of those an H to four regional taps.
Every sink is moved to its region's tap, and the tree builder then runs twice: first on the six clock gates with more
than 16 registers, then on the sixteen tap nets and ``hclk``. Built in one pass, the gated registers came 70 to 90 ps
late. Each SRAM clock pin gets a buffer of its own, sized to land with the registers, because hanging the 25 fF pins
on register leaves gave the 184.6 ps clock slew of signoff 01. Early taps are delayed with buffers until they match
the latest. The route stage puts clock nets that reach no register or macro on M6 and M7 (99.5% of the trunk and
H-tree wire, 1,021 of 1,026 um, the rest being via stacks).

The run was routed and finished in its own build folder, with 6 threads, as a trial. Figures from the clock latency
script (late arrival with the 5% derate) and the clock slew script:

=============================================  ====================  ====================
Figure                                         route 03              CTS 03, routed
=============================================  ====================  ====================
skew, SS / TT / FF (ps)                        81.6 / 74.6 / 71.4    50.7 / 39.4 / 33.1
skew with the kit update, SS (ps)              82.6                  51.4
insertion delay, SS / TT / FF (ps)             370.1 / 287.0 / 240.3 400.4 / 312.7 / 260.7
insertion delay with the kit update, SS (ps)   378.2                 408.6
worst slew at register and SRAM pins, TT (ps)  184.6                 31.2
worst slew at tree pins, SS / TT / FF (ps)     not measured          90.6 / 84.3 / 81.2
setup WNS / hold WNS (ps)                      21.3 / 7.5            35.4 / 7.5
hold buffers                                   9,400                 10,742
cells / cell area (um2)                        101,948 / 13,852.5    104,728 / 15,093.9
overflow / router markers                      0 / 1                 0 / 1
=============================================  ====================  ====================

Skew now meets 60 ps at every corner. Insertion delay misses 380 ps at SS by 20 to 29 ps, because the regions differ
in depth and up to three delay buffers (about 65 ps) go ahead of the early taps. The plan's 340 ps is not reached. The
centre buffer drives the two-level H with about 280 um of wire, so the quadrant buffers' inputs see 84 ps of slew at
TT. A second centre driver would mend it at some cost in latency, and was not tried. The tree repair after the last
hold repair changed 2,986 cells in its one round and was undone by the router because hold went to -3.6 ps, so it was
taken out of the route stage. The sign-off command's ``clocks`` check was not run on this trial.
