Place 01: first placement at full size
======================================

The netlist of synthesis 01 was stitched into 16 chains (15 of 1,290 flip-flops on ``clk`` and one of 61 on ``hclk``)
and placed with timing-driven global placement, electrical repair and detailed placement. Timing is at SS with the
functional constraints, ideal clocks, 5% OCV, the 10% derate of the SRAM views and 30 ps of setup uncertainty.

Setup missed by 794 ps. The worst paths all ran from the slot search of port A into the address of its group table:

==========================================  =============================================  ========
Startpoint                                  Endpoint                                       Slack ps
==========================================  =============================================  ========
``u_port_a.u_slots.pending[251]``           ``u_port_a.u_group_ram.u_ram/addr_in[0]``      -794.1
``u_port_a.u_slots.pending[251]``           ``u_port_a.read_tag[0]``                       -782.2
``u_port_a.u_slots.pending[251]``           ``u_port_a.u_slots.pending[168]``              -781.6
==========================================  =============================================  ========

The path is a chain of about 70 cells through a 256-entry priority search, with no long wire on it, so it is the
RTL's and not the floorplan's (synthesis 01 reports the same path). The RTL registered the search before synthesis 02.

The run also showed flip-flops resized to SLVT and RVT by repair (``SDFHx4_ASAP7_75t_SL`` on the path above). The
timing plan keeps flip-flops LVT and the kit update bans the SLVT scan flops, so the setup step now marks every
non-LVT flip-flop, and every flip-flop without a scan twin, as unusable.

============================  ===========  ===========
Figure                        before       after
============================  ===========  ===========
WNS (ps)                      -794.1       -829.0
TNS (ps)                      -796,229     -995,817
hold WNS, ideal clocks (ps)   -11.5        -11.5
overflow (tracks)             129          100
non-LVT flip-flops            present      none
============================  ===========  ===========

The slack after the change is worse, as expected, since repair may no longer speed the long path with SLVT flops.
Both figures are estimates on the macros' typical views. Not run: signoff's early check on this netlist.
