Floorplan 02: group table inset
===============================

This run used an interim netlist (81,816 cells, not one of the recorded syntheses), whose outline came out the same,
261.360 x 130.680 um. The picture of the placed design showed an empty band, 13 um wide, between each group table and
the nearest bank of the north row.

The group tables stood 20 um in from the west and east core edges. Between the east side of port A's table
(37.84 um) and the first bank (53.38 um) the rows, less the 1.08 um halos, were 13.4 um long. The tap step drops rows
shorter than 14 um, because a tap would not serve them, so that band took no cells at all.

The inset is now derived: the table takes the middle of the port's fifth, so the strip at the port edge and the strip
toward the banks are equal.

=======================================  ========  =========
Figure                                   before    after
=======================================  ========  =========
inset from the port edge (um)            20.00     17.78
rows between table and bank (um)         13.4      15.6
rows between port edge and table (um)    19.0      16.7
empty band beside each table             yes       no
=======================================  ========  =========

The floorplan check was first run here and passed every item on the placed design. Its self-test turned bank 0 from MY
to R0 and moved ``pa_cmd_valid`` to the east edge, and the check failed both copies (macro orientation, pins).
