Route 02: M5 kept off the SRAM pin edges, repair on extracted wires
===================================================================

Route 02 is route 01 with the M5 blockage along each macro's pin edge, on a netlist synthesized again from the
working tree (a later edit of ``awa_port_issue`` that gave the same cell count, placement and tree figures). It
routes the tree of CTS 01. The first detailed route closed to one marker. Hold on the router's own extraction then
read -8.4 ps, against 6.2 ps on the global routes, at the scan inputs and the SRAM address inputs. The stage
therefore ends with a repair on extracted wires, which added 2,386 hold buffers, routed the changed nets again and
kept its first round.

====================================  ==============  ==============  ==============
Figure                                global route    first route     after repair
====================================  ==============  ==============  ==============
WNS, SS (ps)                          23.1            37.0            36.9
TNS (ps)                              0.0             0.0             0.0
hold WNS, SS and FF (ps)              6.2             -8.4            7.6
overflow over real tracks             0
router markers                                        1               1
wiring faults                                         0               0
====================================  ==============  ==============  ==============

The one marker is between two macros, not on a wire:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_log.u_ram\[1\].u_ram.u_ram inst:u_log.u_ram\[2\].u_ram.u_ram
       bbox = (131.7760, 89.7600) - (131.8080, 131.7600) on Layer M4

The two middle log macros stand back to back with a 32 nm gap, left by snapping the second one up to the M4 pitch,
and their M4 obstructions are closer than the M4 spacing. The macro step has to abut them or part them by at least
the spacing. The router cannot mend it.

The fill and the final database followed (102,914 cells, 13,930.3 um2 without taps, fill and macros), with 37.1 ps of
setup and 7.6 ps of hold at SS and FF on extracted wires. The first timing report of the final stage was taken
without handing the extraction to the timer and showed hold at -55.9 ps. It was discarded, and the stage now
extracts for timing. The clock latency script then failed on skew at every corner and on latency at SS (CTS 01),
so this layout was routed again on the evened tree as route 03.
