Signoff 02: the whole sign-off on the frozen design
===================================================

Signoff 02 ran the sign-off command over every check, with ``--record``, on the layout of route 04 (commit 3d0f0f5,
RTL of the freeze at 146e0f2), in the clean clone that the continuous-integration run had built. It took 60 minutes
and wrote the 19 recorded figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL awa (not signed off): 26 passed; failed: crossings, clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   FAIL  crossings    9 of 10 items passed, 297 s
           fail reset/hresetn: hresetn to u_ahb.u_rst_ahb.stage1: stage 1 of 2 (u_ahb.u_rst_ahb.stage1) must feed
           one flip-flop of its own clock and nothing else, and feeds u_ahb.hreadyout, u_ahb.hresp, u_ahb.tail_wait
           and 1 more
   FAIL  clocks       14 of 16 items passed, 3574 s
           fail slew/func/TT: 73.68 ps (at most 60), u_port_a.command_stamp[1]$_DFFE_PP_/CLK; 5 of 19507 pins over
           fail slew/shift/TT: 73.68 ps (at most 60), u_port_a.command_stamp[1]$_DFFE_PP_/CLK; 5 of 19507 pins over
   PASS  ir           drop/VDD 1.855 % (at most 3), 13 mV at u_bank[10].u_bank.u_ram.u_ram

==================================  ==============================  ==============================
Figure                              signoff 01                      signoff 02
==================================  ==============================  ==============================
verdict                             FAIL, 10 checks                 FAIL, 2 checks
setup, SS (ps)                      31.6                            49.1
hold, worst corner (ps)             -51.3 (shift)                   3.1 (FF, both modes)
IR drop, VDD / VSS                  4.30% / 3.95%                   1.855% / 1.855%
clock slew at TT                    184.6 ps, 852 pins              73.7 ps, 5 pins
port skew, clk, SS (ps)             48.2 (bound 47.6)               33.4
pins over the 320 ps slew limit     42                              0
unread inputs, crossings unlisted   92, 6,304                       listed, 0
power (mW, workload, TT)            211.0                           223.1
==================================  ==============================  ==============================

Every other check passes: bench, coverage, mutants, gate-level runs, equivalence, structure, placement, macros, grid,
routing, drc and lvs on the merged GDS, parasitics, corners, slack at SS, TT and FF in both modes, electrical,
constraints and the goals. Both failures stand in ``signoff/pending``. The crossing fault comes from the RTL change
that reset the AHB slave's response state at the freeze, which took the first synchronizer stage into logic. The
clock slew misses are at five leaf pins of the planned tree, and the project's clock scripts find more at the
H-tree's own pins (route 04). The command's own clock figures put the skew at SS within its bounds.
The project's checks of the same layout (route 04) are not repeated by the command: skew and insertion delay, tree
slew, SLVT share, utilization, scan shift and the four-state run.
