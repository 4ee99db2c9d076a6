Floorplan 01: first outline and the crossbar channel
====================================================

The first netlist (synthesis 01, 84,772 cells) holds 11,049.6 um2 of standard cells and 10,112.3 um2 of macros. At
62% utilization and 2:1 this gives a core of 261.360 x 130.680 um (61.96% once the height is rounded to an even
number of rows and the width to the site), inside a die of 263.520 x 132.840 um.

The macro step stopped on its own height check::

    crossbar channel 6.36 um is below 10.00 um

The core height is shared by the commit log (42.0 um, flush with the north edge), the north bank row (33.6 um, 1.08 um
below the log), the south bank row (33.6 um), the south strip and the crossbar channel between the rows. The first
settings kept a south strip of 14.04 um for the AHB-Lite slave, the register file and the reset synchronizers, which
left the channel 6.36 um. Those units hold fewer than 500 flip-flops, and their pins spread along the middle half of
the south edge, so the strip was cut to 5.4 um.

==================  ========  =========
Setting             before    after
==================  ========  =========
south strip (um)    14.04     5.40
channel (um)        6.36      15.00
bank column (um)    22.48     22.48
macro step          stopped   placed
==================  ========  =========

All 22 macros were then placed by master name: the group tables upright against the north edge with their pins
toward the centre, the four log macros as two facing pairs at the north edge centre, and the banks as facing pairs
(MY, R0) in two rows of eight across the middle three fifths. The pins, taps, grid and scan swap ran through, and
19,406 flip-flops became scan flops, with the 15 reset synchronizer stages and the 4 synchronizer first stages left
out. The stitching and placement of this netlist are in place-01.

Not checked at this run: the floorplan check did not exist yet, and the outline is not frozen.
