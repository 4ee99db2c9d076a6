Route 04: the frozen RTL through the whole flow
===============================================

Route 04 is the continuous-integration run of commit 3d0f0f5 on a clean clone with an empty home folder: the RTL of
the freeze (146e0f2), the frozen outline, the port buffers and grid of power 01, the clock structure of CTS 03, and
the clock gates' test enables on ``scan_en``. Every stage ran with 8 threads. The whole run took about 45 minutes,
with the routed layout's checks side by side.

===================================  ==========  ==========  ==============  ==============  ==========
Figure                               placement   tree        global route    routed          final
===================================  ==========  ==========  ==============  ==============  ==========
WNS, SS (ps)                         -27.9       11.2        29.9            36.7            36.6
TNS (ps)                             -55.7       0.0         0.0             0.0             0.0
hold WNS, SS and FF (ps)             1.5         5.0         6.3             5.8             5.8
overflow over real tracks            315 (adj.)              0
router markers                                                               0
cells, no taps, fill or macros       89,303      96,336                                      98,616
cell area, same (um2)                12,988.1    14,602.9                                    14,744.5
===================================  ==========  ==========  ==============  ==============  ==========

Synthesis gave 79,259 cells (12.0% SLVT). In the final layout 8.2% of cells are SLVT (13.0% of the cell area),
every flop is LVT, and the core is 72.8% used with the macros (61.3% beside them). The layout check passes in both
modes: no constraint that matches nothing, no unconstrained endpoint (92 unread inputs aside), 22 legal macros, every
supply pin on its rail, every net routed, no router marker, and positive slack at SS, TT and FF. The scan shift passes
through all sixteen chains of the routed netlist (2,656 shifts), and equivalence proves both the synthesized and the
routed netlist equal to the RTL in about a minute each.

.. code-block:: text

   FAIL extracted/SS: insertion 422.4 ps (at most 380), skew 59.3 ps (at most 60) over 19461 pins
   PASS extracted/TT: insertion 326.9 ps (at most 380), skew 46.4 ps (at most 60) over 19461 pins
   FAIL kit_update/SS: insertion 431.2 ps (at most 380), skew 59.8 ps (at most 60) over 19461 pins
   FAIL func/TT/sink: worst 73.3 ps (at most 60) at u_port_a.command_stamp[1]$_DFFE_PP_/CLK, 5 of 19545 pins over
   FAIL clock_buffer_vt: 1231 clock buffers, 32 not LVT (clkbuf_0__021046_, ...)

Skew meets 60 ps at every corner, with 0.7 ps to spare at SS. Insertion delay misses 380 ps at SS by 42 ps, 22 ps more
than on the trial of CTS 03, and the H-tree's quadrant inputs and the SRAM clock buffers exceed 60 ps of slew. The tree
builder took SLVT buffers for the tree under one chained clock gate. These stay open, because mending them means a
new tree, which was not run again. The derived outline had first shrunk to 260.33 x 130.14 um with the new netlist,
and placement then overflowed 2,655 tracks beside port A's west-edge pins. The outline was frozen at 261.36 x 130.68
um, after which placement overflowed 315 adjusted tracks and routing none.
