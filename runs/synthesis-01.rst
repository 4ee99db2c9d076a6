Synthesis 01: first full netlist
================================

The first synthesis of the whole RTL, at eight lanes, ran on the slow corner (SS, 0.63 V, 100 C) against the
functional constraints. Synthesis found the core clock out of reach, missing it by 1,347 ps by its own layout
estimate, and relaxed the whole clock. Its messages are quoted in Tools, section Log excerpts.

Cause and fix
-------------

The port's slot table looked for the lowest slot waiting for a range read in the same cycle as it cleared that slot's
flag. The search over 256 slots, its decode and the flag update came to 72 gates (``u_port_b.u_slots.pending[252]``
to ``u_port_b.u_slots.pending[248]``, -670 ps without wires). Because one path missed by far, synthesis relaxed the whole
clock, and other paths were built for area, such as a 32-bit event counter in the register file that came out as a
ripple chain of 1.35 ns. The port now registers the lowest waiting slot, and the next run met the clock without wires.

=====================================  ==============  ==============
Figure (eight lanes)                   Before          After
=====================================  ==============  ==============
cells, 22 macros included              84,772          82,145
logic cells, buffers and ties aside    84,246          81,866
flip-flops                             19,425          19,509
clock gates (ICGx1)                    2,003           2,009
SLVT share of standard cells           4.7%            14.9%
cell area (um2), macros included       20,956.4        20,890.9
worst setup slack, no wires (ps)       -669.7          29.5
failing endpoints, no wires            4,075           0
slack by the layout estimate (ps)      -1,347          -92
=====================================  ==============  ==============

The after column is in ``build/synth/summary.txt`` and ``build/synth/paths.txt``. The slack without wires comes from the
router's timer on the netlist after ``repair_design -pre_placement``, with the functional constraints and their derates
and uncertainty. The layout estimate of synthesis, with wires and ideal clocks, still misses by 92 ps on the port's
issue logic (``u_port_b.u_issue.pool_timer``), and meets with 13 ps once it counts the clock trees. The worst paths
without wires run from the command register through two nets of 50 to 70 loads to the 256 slot states. The placement
will show whether these close.

Not checked
-----------

Hold is not timed after synthesis. Equivalence of the netlist with the RTL was not run, although the stages, hints and
reference for it are written. Every SRAM figure rests on typical-only views with a 10% derate, so these slacks are
estimates. The RTL was the working tree on top of commit bbb2cd1 and was still changing between runs.
