Integration
===========

The arbiter is one flat hard block with two host ports, a back-end link, an AHB-Lite slave and scan pins. Its
behaviour at the pins is specified in Interface. These notes give what the chip must provide and what it receives.

Clocks
------

=========  ==========  =====================================  ==================================================
Clock      Period      Source                                 Notes
=========  ==========  =====================================  ==================================================
``clk``    952 ps      controller clock generator, beside     pin at the south-west corner, insertion delay at
                       the south-west corner                  most 380 ps at SS, skew 60 ps inside the block
``hclk``   2.5 ns      AHB fabric clock                       asynchronous to ``clk``, pin on the south edge
=========  ==========  =====================================  ==================================================

In scan shift both clocks run at 10 ns. Both clocks must run while any reset is low, because every register resets
synchronously.

Resets
------

``rst_n``, ``rst_pa_n``, ``rst_pb_n`` and ``hresetn`` are active low. Each may be asserted and released at any time,
asynchronously to both clocks, because the block synchronizes each of them in every domain that it resets. The
minimum low times are given in Interface, section "Resets": four cycles of each clock that a reset reaches, which is
10 ns for ``rst_n`` and ``hresetn`` and four ``clk`` cycles for a port reset. A shorter pulse may be missed.

At power-up the outputs are undefined until ``rst_n`` has been low for its minimum time with both clocks running.
After ``rst_n`` is released the lock table is initialized for 128 cycles, during which both ports hold ready low and
the AHB slave answers ERROR. A read of ``STATUS`` gets an ERROR response until initialization ends, and then
shows bit 0 set. The ports raise ready one ``clk`` cycle after initialization ends, but the end reaches the AHB slave
through a two-stage synchronizer on ``hclk``. An access whose address phase is on one of the first two rising edges
of ``hclk`` after the ports raise ready can therefore still get an ERROR response. From the third edge on, the
slave serves accesses as usual.

A port reset affects only its own port. It is needed whenever a host loses its state, because the block keeps every
group of that host until the host commits or aborts it. The chip can use the port's reset pin or the link reset bit in
``CTRL``. Recovery ends only once the back end has taken that port's committed groups. ``rst_n`` clears everything,
including records not yet sent to the back end, so the back end must not expect records of groups committed before a
core reset.

Host ports
----------

Port A's pins are on the west edge and port B's on the east. Each port has a 128-bit command link and a 64-bit grant
link, both valid/ready with the rules given in Interface. A host must meet these obligations:

- Commit or abort every granted group without waiting for another grant. The absence of deadlock between the ports
  rests on this rule.
- Reuse a tag only after COMPLETE for it has been received, or after a reset of its port has ended.
- Keep command valid and data stable until the transfer.

The host may hold ``px_gnt_ready`` low for any time. Granted groups keep their locks meanwhile and the port goes on
acquiring. After a port reset the host sees no COMPLETE for the groups that were open before it, and the first
command afterwards sees every slot free and sequence numbers from 0.

Back end
--------

The back-end link is on the north edge. Each committed group arrives once as a 96-bit record, in commit order, with
port A first when both ports commit in one cycle. The sequence number is 15 bits and wraps, so the back end orders
records by arrival, not by sequence. The back end may hold ``be_ready`` low for any time. Locks of committed groups
stay held until their records are taken, so a stalled back end stalls the hosts' later overlapping groups and, in the
end, their free slots.

The back end receives up to one record a cycle while records of both ports wait. A port's records can leave on
consecutive cycles while its release queue of four groups has room, and leave at most one every two cycles once it is
full, because the port starts the release of at most one group every two cycles. The sender also loses each cycle in
which the group table of the record's port is written by an OPEN or read for the port's acquisition queue or for a
release, and each cycle in which the log bank of the next record is written.

AHB-Lite
--------

The slave decodes ``haddr[7:2]`` and ignores ``haddr[31:8]``, so the chip's decoder must give it its own 256-byte
region through ``hsel``. Only 32-bit accesses are supported. The slave does not use ``hburst`` or ``hprot``, and each
beat of a burst is a separate access. Each access crosses into the core domain through a four-phase handshake with
two-stage synchronizers, which takes several ``hclk`` cycles (about five), with ``hreadyout`` low meanwhile. IDLE and
BUSY transfers get a zero-wait OKAY response. While the core is in reset or initializing, every access gets an ERROR
response. A reset of the AHB fabric (``hresetn``) alone does not disturb the core.

Test
----

``test_mode`` must be 1 in every test mode and 0 in functional mode. In test mode the synchronized resets follow
their pins, so the tester drives the resets directly, and ``scan_en`` enables every clock gate. Sixteen chains connect
``scan_in[15:0]`` to ``scan_out[15:0]``, about 1,000 flops each, with the ``hclk`` flops in a chain of their own.
Shift runs at 10 ns on both clocks. The chains may invert between flops, so patterns come from the stitched netlist.
``scan_out`` is 0 until the chains are stitched. The first stages of synchronizers and the reset synchronizers are
not on the chains.

Physical
--------

===========  ======================================================================  ========
Edge         Pins                                                                    Layers
===========  ======================================================================  ========
west         port A (``pa_*``)                                                       M4, M6
east         port B (``pb_*``)                                                       M4, M6
north        back end (``be_*``)                                                     M5, M7
south        AHB-Lite, ``hclk``, resets, ``test_mode``, ``scan_en``, scan chains     M5, M7
south-west   ``clk``, on the south edge 2 um from the corner                         M7
===========  ======================================================================  ========

Pins follow the bit order of each bus, and the pin order file gives their positions. The outline is 2:1, wide, and is
fixed with the pins and macros at freeze. Signals use M1 to M7, and M8 and M9 carry the block's power grid.

Placement
~~~~~~~~~

The die is 263.52 x 132.84 um, with the core 1.08 um inside it on every side. The block is placed unrotated (R0), so
that port A faces the west host front end, port B the east one, the back end the north and the AHB fabric and the
clock generator the south-west corner. A mirrored copy would move the ports to the opposite edges and is not
supported. The origin should lie on a multiple of 0.192 um in x and y, the least common multiple of the M4 to M7
pitches, so that the block's tracks and pins line up with a chip grid whose tracks start at the same offsets. The LEF
obstructs every layer over the whole outline, so the chip routes no signal across the block and joins each pin from
outside its edge.

Supply
~~~~~~

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a pitch of 21.6 um, running north to south
over the whole core. The chip's grid must drop onto them along their length from its own layers above, or from M9
straps laid on top of them. The block holds its own static drop within 3% of the supply below its M9 pins (1.86% on
``VDD`` in the sign-off of the frozen design, with the SRAM power of the specification), and the chip's drop above
them adds to it, so the chip's budget for the supply at this block must leave that 3%.

Clocking
~~~~~~~~

``clk`` enters at the south-west pin and reaches every register and SRAM clock pin through the block's own tree, which
the chip does not rebuild. Each SRAM clock pin is behind a clock gate of its own, enabled by the macro's access, which
the chip sees only as lower power. The Liberty views carry the tree's latency as the delay from the ``clk`` pin to
each output and the setup and hold of each input, so the chip's clock tree is balanced against the views, not against
a figure taken from this page. In release 1.2 the frozen design's latency from the pin to its latest clock pin is
356.0 ps at SS, 274.8 ps at TT and 226.5 ps at FF, with the 5% late derate, and its earliest clock pin is 43.1, 32.3
and 27.4 ps earlier (route 12, built by signoff 09 and 10). The kit update's wires add about 7 ps at SS (363.0 ps),
and the ECO keeps the tree. The frozen design after release 1.2 (route 15, with the macro clock gates and the lane
issue changes, signoff 13) reads 364.6, 283.2 and 233.7 ps, 52.6, 42.3 and 35.6 ps of skew, and 371.8 ps with the kit
update, so a chip that takes it must balance against its own views. Route 13 read 366.3, 285.1 and 233.5 ps. Release
1.1's figures (route 10) were 355.6, 274.3 and 226.0 ps, 42.5, 31.6 and 27.0 ps of skew, and 362.6 ps with the kit
update. ``hclk`` has its own small tree and is asynchronous to ``clk``, so it needs no balance with it. In shift mode
both clocks come from the tester at 10 ns.

Hold at the chip
~~~~~~~~~~~~~~~~

The chip needs no hold margin inside the block. Common path pessimism removal takes out what a slower or faster
clock edge at the ``clk`` pin changes on the tree's shared part, so the worst register-to-register hold at FF stays
the same to 0.01 ps with the pin's rising transition anywhere from 6 to 63 ps: 8.69 ps on release 1.1's frozen design
and 9.08 ps on its ECO with sign-off's parasitics, and 8.06 ps and 6.50 ps on route 12 and ECO 07 with the clock
checks' parasitics (the script of ``make clock-input-hold`` and ``eco-clock-input-hold``, run on the build of
signoff 09, the record run of commit 2166ed9).

At the input ports the Liberty views carry the hold that the chip must meet, each at the clock latency of its own
capture register, so the spread of those registers' arrival around the port budgets' reference (at FF, 180 to 217 ps
against 209 ps on route 12, and 184 to 222 ps against 213 ps on ECO 07) needs no margin on top. Release 1.1's views were written from the router's own
extraction, which reads the clock nets lighter than sign-off does, and their input hold at FF is short by up to
28.0 ps (27.2 ps on the ECO) against the block's own timing. A chip that uses release 1.1's views must keep 28 ps of
hold at the block's input ports at FF. Later views take the clock checks' parasitics, and on route 12 and ECO 07
every input's hold in the FF view is at or above the block's own, by 1.74 ps at the least (``hclk`` inputs of
route 12; 1.88 ps on its ``clk`` inputs, 1.93 and 1.80 ps on ECO 07's), in the same runs.

Hand-off views
--------------

Both the frozen database and the ECO database are handed over, each with the same set of views of the cell ``awa``:

===========================  ====================================================================================
View                         Contents
===========================  ====================================================================================
``awa.gds``                  the merged layout, with the standard cells; the SRAMs are abstract cells
``awa.lef``                  the abstract with pins, supply pins on M9 and obstructions on every layer
``awa_SS.lib`` and others    one timing model for each corner (SS, TT, FF), each written with only its own corner
                             loaded
``awa.v``                    the final Verilog netlist, scan chains stitched, without taps and fill
``awa.spef``                 the extracted parasitics of the final layout
``awa_func.sdc``,            the block's constraints for each mode, as the layout tool writes them
``awa_shift.sdc``
``awa_pins.tsv``             each pin's edge, layer and position, in bus bit order
===========================  ====================================================================================

``make`` writes the frozen design's views to ``build/flow/views/`` and the ECO's to ``build/eco/views/``. The pin order
file is tab-separated, with a row of column names (``side``, ``position_um``, ``layer``, ``port``) and then one row a
signal pin. Sides run west, north, east and south, and each side by rising position of the pin centre, which is y on
the west and east edges and x on the others. Supply pins are not listed. The pin order file and the LEF are the same
for both databases, because the ECO keeps every pin and the outline.

What each view leaves out:

- The GDS holds no layout inside the SRAMs. The chip's stream merges the memory compiler's own layout under the same
  cell names.
- The Liberty models keep the constraints' derates (5% on cells, 10% on the SRAMs). They leave out the
  ``set_max_delay`` bounds of the register crossing, which apply inside the block only, and they are written from
  constraints without the input driving cell, so the chip's own driver is counted once.
- The netlist has no supply connections, and no taps or fill.
- The SPEF comes from the layout tool's extractor with the kit's rules for the frozen database and with the kit
  update's rules (12% more wire capacitance on M1 to M3, 8% on M4 to M7) for the ECO database.
- The SDC files give the block's own budgets at its ports. They are a reference for the chip's constraints, not a
  part of them.

The ECO database's views use the updated kit, which also bans xp33 cells and SLVT scan flops, so its netlist holds
none of them.

Estimates
---------

The 22 SRAMs have a typical view only, so their timing carries a 10% derate and their power is a fixed figure (3 mW
for each ``fakeregfile_128x64`` and ``fakeram_256x64``, 5 mW for each ``fakeram_256x128``). Every figure that rests on
them is an estimate:

- setup and hold of the paths into and out of the macros, and the read stage's margin
- the timing arcs of the block's Liberty views that pass through the macros
- the power figures and the static IR drop
- the clock skew and latency at the macros' clock pins
