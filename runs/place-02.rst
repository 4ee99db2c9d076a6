Place 02: delay cells on setup paths
====================================

On the interim netlist of floorplan 02 (81,816 cells) setup missed by 328 ps. The ten worst paths all started at
``u_port_a.command[46]`` and ended on the lane bank registers of port A's issue unit (``u_port_a.u_issue.lane_bank``).
The worst one ran through 23 cells, one of which was a delay cell that the placement's timing repair had put in as a
buffer::

    HB1xp67_ASAP7_75t_R   fanout 6   9.9 fF   slew 227 ps   delay 142 ps
    OAI22xp33_ASAP7_75t_R fanout 1   4.0 fF   slew 165 ps   delay 139 ps

The delay cell alone cost 142 ps and slowed the next gate by another 100 ps. Delay cells are there to fix hold once
the clock tree is built, so the placement step now marks ``HB*`` cells unusable for its own repairs. The later stages
are free to use them.

The change was measured on the netlist of synthesis 02 (82,145 cells), from the same stitched database, with and
without the delay cells.

======================  ==============  ==============
Figure                  with HB cells   without
======================  ==============  ==============
WNS (ps)                -62.8           -33.3
TNS (ps)                -582.6          -419.1
hold WNS (ps)           -11.7           -11.8
overflow (tracks)       353             465
cells (no taps)         94,147          93,983
======================  ==============  ==============

Most of the gain from -328 ps came from synthesis 02 itself, whose RTL had changed. The change in overflow lies
within what a different placement gives on this block, and place 03 looks at where it is.
