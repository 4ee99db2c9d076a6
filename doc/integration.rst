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
shows bit 0 set.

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
end, their free slots. The block sustains one record a cycle for both ports together.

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

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. The chip's grid must drop onto them along their length.
The block holds its own static drop within 3% of the supply below its M9 pins, and the chip's drop above them adds to
it, so the chip's budget for the supply at this block must leave that 3%.

Hand-off views
--------------

Both the frozen database and the ECO database are handed over, each with these views:

===========================  ====================================================================================
View                         Contents
===========================  ====================================================================================
GDS                          the merged layout, macros included
LEF                          the abstract with pins and obstructions
Liberty                      one file for each corner (SS, TT, FF), each written with only its own corner loaded
netlist                      the final Verilog netlist, scan chains stitched
SPEF                         the extracted parasitics of the final layout
SDC                          one file for each mode (``func`` and ``shift``)
pin order                    each pin's edge, layer and position, in bus bit order
===========================  ====================================================================================

``make views`` writes them to ``build/flow/views/``. The pin order file ``awa_pins.tsv`` is tab-separated, with a
row of column names (``side``, ``position_um``, ``layer``, ``port``) and then one row a signal pin. Sides run west,
north, east and south, and each side by rising position of the pin centre, which is y on the west and east edges and
x on the others. Supply pins are not listed. The LEF blocks every layer over the whole outline. The Liberty models
keep the constraints' derates (5% on cells, 10% on the SRAMs), and they leave out the ``set_max_delay`` bounds of the
register crossing, which apply inside the block only.

The ECO database's Liberty and SPEF use the updated kit, whose wire capacitance is 12% higher on M1 to M3 and 8%
higher on M4 to M7, and which bans xp33 cells and SLVT scan flops.

Estimates
---------

The 22 SRAMs have a typical view only, so their timing carries a 10% derate and their power is a fixed figure (3 mW
for each ``fakeregfile_128x64`` and ``fakeram_256x64``, 5 mW for each ``fakeram_256x128``). Every figure that rests on
them is an estimate:

- setup and hold of the paths into and out of the macros, and the read stage's margin
- the timing arcs of the block's Liberty views that pass through the macros
- the power figures and the static IR drop
- the clock skew and latency at the macros' clock pins
