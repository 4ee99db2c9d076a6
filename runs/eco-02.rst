ECO 02: the kit-update ECO on the frozen database
=================================================

ECO 02 is the ECO stage (``make eco`` at 4 threads, 18 minutes) on the frozen database as ``make`` rebuilt it in a
clean clone of commit c91b29e, the layout of route 08. The stage and its settings are those of ECO 01. The setup
queried the installed SS libraries for 98 banned cells and wrote the kit update's extraction rules and layer values
under ``build/eco/``.

Banned instances
----------------

The frozen design holds 35,234 banned instances, 27,567 of them RVT, 5,079 LVT and 2,588 SLVT. No SLVT scan flop is
in the design, because every flop is LVT. After the ECO none is left (``make eco-check``).

===================  ==========  ==========
Type (all Vt)        before      after
===================  ==========  ==========
``OAI22xp33``        8,946       0
``INVxp33``          7,092       0
``NOR2xp33``         5,580       0
``NAND2xp33``        2,188       0
``AOI22xp33``        1,982       0
``O2A1O1Ixp33``      1,439       0
``NOR3xp33``         1,359       0
``NAND3xp33``        1,284       0
``OAI21xp33``        1,207       0
``AOI21xp33``        1,094       0
``OAI322xp33``       1,018       0
19 other types       2,045       0
total                35,234      0
===================  ==========  ==========

Added area
----------

=======================  ==========  ===================================================
Class                    Added um2   Replacement
=======================  ==========  ===================================================
swaps                    151.8       22,509 cells to an allowed size of the same function
remaps                   155.8       12,725 cells of the single-size types, as one or two cells
area recovery            -55.6       5,242 cells resized down where slack allows
repair                   112.8       1,679 hold buffers and sizing on the kit update's wires
total                    364.8       2.50% of the frozen 14,619.2 um2, against 4%
=======================  ==========  ===================================================

Timing with the kit update's wires
----------------------------------

The stage reads the kit update's wires at every step, with the router's extraction once routed.

================================  ==========  ==========  ==========  ==========
Point, func mode (ps)             SS setup    SS hold     FF setup    FF hold
================================  ==========  ==========  ==========  ==========
frozen, kit update's wires        2.8         30.1        217.2       9.0
after the swaps and remaps        -111.1      29.0        219.5       -19.2
after area recovery               -80.3       28.8        223.6       -19.3
final, router's extraction        9.2         33.1        223.6       11.0
================================  ==========  ==========  ==========  ==========

Before the repair the worst setup endpoints were the slot fetch tags of both ports
(``u_port_a.u_slots.fetch_pending_tag[6]``, -44.6 ps in the first round) and the lane rows of port A's issue unit,
and the worst hold endpoint was bank 12's write data (-29.6 ps at FF), which the hold buffers mended. The final
database has no router violation. The router's wiring check lists two loops on M1 (nets ``_046326_`` and
``net2397``), which it does not count as violations.

The ECO's hand-off views were built from this database (``make eco-views``), with parasitics extracted on the kit
update's rules. Its pin order file is the same as the frozen design's.

Sign-off
--------

``signoff run signoff/awa_eco.toml --record`` ran on this database in the same clone, with the configuration of
commit 2df54d3 and the corners on the kit update's extraction rules. It took 94 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 797 s
   PASS  slack        36 of 36 items passed, 888 s
   PASS  lvs          7 of 7 items passed, 1086 s
   FAIL  drc          3 of 4 items passed, 2026 s
           fail rule/V0.M1.AUX.3: 12 of 'V0 must exactly be the same width as M1 along the direction perpendicular
           to the M1 length' at (107.86, 50.09) in awa, (250.21, 42.53) in awa, (111.11, 44.69) in awa and 9 more;
           stock blocks have none
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  clocks       16 of 16 items passed, 5518 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL awa_eco (not signed off): 28 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults,
   record

Every other check passes: pins, pin order, outline and clock tree unchanged (frozen), setup +15.5 ps at SS and hold
+5.0 ps at FF with the kit update's wires, register clock slew 41.4 ps at TT, IR drop 1.86%, and the area goal at
1.025 of the frozen design's cell area. The 12 markers lie in the 76 windows of 378 that the deck sampled. Eleven are
in ``AOI21xp5`` cells that stand for ``NOR2xp33`` with A1 and A2 joined, and one in an ``AOI22xp5``. At each, the
incremental route's M1 pin-access patch lies over the cell's V0 cut, which the router's own check does not judge.
The frozen design's full route has no such marker. The fix routes the ECO's wiring from M2 up (ECO 03).
