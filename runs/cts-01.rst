CTS 01: tree builder from the corner pin, SRAMs hung on the register tree
========================================================================

The clock tree stage starts from the placed design and times both the SS and the FF libraries in one session. The
tree of ``clk`` was built by the router's tree builder with its root at the south-west ``clk`` pin, LVT buffers
(``BUFx8`` to ``BUFx16f``, ``BUFx24`` at the root), clock wires estimated on M5 and a skew limit of 40 ps. The planned
trunk on M6 and M7 and the three-level H-tree to sixteen regional taps were not built. The tree builder chose its
own eight levels, so the latency split of the Clock plan does not apply to this tree.

The 38 SRAM clock pins were taken off ``clk`` before the tree and put back afterwards on the leaf net of the nearest
register that is reached through buffers alone, so that no SRAM sits behind a clock gate. They landed on 18 leaf
nets. The 2,011 clock gates stay in the tree, and ``hclk`` got a tree of its own (14 buffers, 68 sinks). The
constraints were then read again with the tree marked as built, so the port budgets count from the mean arrival,
and setup and hold were repaired at both corners with 5 ps of hold margin.

The flow was run from synthesis on the working tree, which held a change to ``awa_port_issue`` (the single-granule
retry) that was committed later as 87bb036. That netlist has 80,791 cells, and its placement came out at -131.1 ps WNS and 552 tracks
over the adjusted capacity, against -44.5 ps and 182 tracks for place 05.

=============================================  ==============
Figure                                         cts 01
=============================================  ==============
tree latency, SS, as built (ps)                291.8 to 312.5
tree skew, as built (ps)                       20.6
largest register clock slew (ps)               46.5
clock buffers, ``clk`` / ``hclk``              383 / 14
hold buffers added                             4,452
WNS after repair, SS (ps)                      3.7
TNS (ps)                                       0.0
hold WNS, SS and FF (ps)                       5.1
cells, no taps or macros                       98,144
cell area, no taps or macros (um2)             13,647.6
=============================================  ==============

The tree builder warned that the registers lie 67.5 ps apart by the timer, derates included, and that the clock
gates are reached up to 79 ps before the last register. After routing (route 02) the clock latency script measured
the late arrivals at every register and SRAM clock pin of ``clk``:

.. code-block:: text

   wires        corner earliest   latest     skew     pins  latest pin
   extracted    SS        293.0    382.1     89.0    19461  u_bank[10].u_bank.u_ram.u_ram/rclk
   extracted    TT        220.3    289.6     69.3    19461  u_bank[10].u_bank.u_ram.u_ram/rclk
   extracted    FF        177.1    237.8     60.7    19461  u_bank[10].u_bank.u_ram.u_ram/rclk
   kit_update   SS        301.0    390.7     89.7    19461  u_bank[10].u_bank.u_ram.u_ram/rclk

The latest pins are SRAM clocks. The SRAMs added their load to leaves that were already balanced, and bank 10's
leaf, with 59 loads, reached its read clock 50 ps after the earliest register. Skew failed at every corner and the
latency at SS (382.1 ps against 380). CTS 02 evens the tree out again once the SRAMs are on it.
