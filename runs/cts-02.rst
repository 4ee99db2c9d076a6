CTS 02: the tree evened out again with the SRAMs on it
======================================================

CTS 02 is CTS 01 with one more step. Once the 38 SRAM clock pins are back on their leaves, the router's tree repair
evens out the ``clk`` tree by skew, within the same 40 ps limit. Its first round changed 56 clock cells and
connections, and its second changed none. The netlist, the placement and the root at the south-west pin are those
of CTS 01, and the planned trunk and H-tree are still not built.

=============================================  ==============  ==============
Figure                                         cts 01          cts 02
=============================================  ==============  ==============
WNS after repair, SS (ps)                      3.7             5.0
TNS (ps)                                       0.0             0.0
hold WNS, SS and FF (ps)                       5.1             4.9
hold buffers added                             4,452           4,406
cells, no taps or macros                       98,144          97,148
cell area, no taps or macros (um2)             13,647.6        13,543.8
=============================================  ==============  ==============

After routing (route 03) the clock latency script gives, over the 19,461 register and SRAM clock pins of ``clk``
with the 5% late derate:

=======================  ======  ===============  ==============  =========
Wires                    Corner  Earliest (ps)    Latest (ps)     Skew (ps)
=======================  ======  ===============  ==============  =========
extracted                SS      288.5            370.1           81.6
extracted                TT      212.3            287.0           74.6
extracted                FF      169.0            240.3           71.4
kit update capacitance   SS      295.6            378.2           82.6
kit update capacitance   TT      217.6            293.3           75.7
kit update capacitance   FF      173.2            245.5           72.3
=======================  ======  ===============  ==============  =========

Latency now meets 380 ps at SS, also with the kit update's wire capacitance (378.2 ps, 1.8 ps to spare). Skew still
fails the 60 ps bound at every corner, and the latest pin is again the read clock of bank 10. The tree repair
judges skew over the registers, with the SRAM pins as loads on their leaves, so it does not pull the SRAM arrivals
in. What was not measured is the skew over the registers alone, and how much of the spread the clock gates'
branches add.

The next tries are to give the SRAM pins leaf buffers of their own, tapped from the level above the register
leaves, or to list them as sinks of the tree build itself with a macro latency so that the builder balances them,
and then to build the planned trunk and H-tree, which bounds the spread between regions by construction.
