Signoff 01: first whole sign-off run on the routed layout
=========================================================

The sign-off command was run once over every check, on the final DEF and GDS of route 03, with 8 jobs, at commit
cdbb7f5. The layout's RTL is that of 87bb036, and the testbench in the working tree held edits that were not
committed. The run took 60 minutes.

.. code-block:: text

   SIGNOFF FAIL awa (not signed off): 18 passed; failed: bench, coverage, gatesim, structure, crossings, ir, slack,
   clocks, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks pass: placement, macros, grid, routing (no router marker, no open or short), drc and lvs on the
streamed GDS, parasitics and corners. Setup is met at every corner (31.6 ps at SS), and so is hold in the functional
mode (27.4, 14.6 and 7.8 ps at SS, TT and FF). The power is 211.0 mW.

Failures
--------

=======================================  ====================================================================
Check and item                           Figure
=======================================  ====================================================================
``bench`` ``run/test=ahb``               the test fails: port 0, retry interval 1, no lock conflict in 420
                                         cycles (cycle 3,069)
``coverage``, ``gatesim`` (``ahb``)      the same test, on the RTL, the synthesized and the final netlist
``structure`` ``unread_input``           92 inputs unread, such as ``haddr[0]`` and ``haddr[10]`` to
                                         ``haddr[13]``, none under an allowance
``crossings`` ``unlisted/func``          6,304 crossings without an entry (reset pins to their
                                         synchronizers, the register crossing)
``ir`` ``drop/VDD``, ``drop/VSS``        4.30% (30.1 mV) and 3.95% (27.7 mV) against 3%, at bank 13's SRAM
``slack`` ``hold/shift/*``               -51.3, -40.1 and -34.3 ps at SS, TT and FF, from ``rst_pa_n`` to
                                         ``u_rst_pa.stage1``, 3 endpoints
``clocks`` ``slew/*/TT``                 184.6 ps against 60 ps, 852 of 19,507 clock pins
``clocks`` ``port_skew/func/SS/clk``     48.2 ps against 47.6 ps, ``u_rst_core.stage3`` only
``electrical`` ``slew/*/SS``             42 pins over 320 ps, worst 372 ps at a flop's ``SE`` (``scan_en``)
``electrical`` ``port_buffers``          146 ports reach logic without a buffer
``record``                               no row for ``awa`` in ``runs/signoff.csv`` (a ``--record`` run)
``mutants`` (open)                       the mutant run stopped on the failing ``ahb`` test
=======================================  ====================================================================

.. code-block:: text

   FAIL  ir           drop/VDD 4.3017 % (at most 3), 30.1 mV at u_bank[13].u_bank.u_ram.u_ram (166.852, 26.112)
   FAIL  clocks       slew/func/TT 184.56 ps (at most 60), u_bank[5].u_bank.req_tag[4]$_DFF_P_/CLK; 852 of 19507 pins over
   FAIL  slack        hold/shift/SS -0.051275 ns (at least 0), rst_pa_n to u_rst_pa.stage1$_DFF_P_/D; 3 of 43354 endpoints miss

Causes and fixes
----------------

The layout flow repairs hold in the functional mode only, where the reset pins carry no hold check. In shift mode
the tester drives them against the clocks, so the three reset synchronizer inputs need a delay on the pin side, and
the flow a hold repair with the shift constraints as a second mode.

The clock slew most likely comes from leaf nets that the repairs left with too much load, about 4% of the clock
pins, and the tree's own limit was the libraries' (about 38 ps aim at SS). The tree stage should set
``-max_sink_slew`` and the route stage should repair the clock nets after the hold buffers. ``scan_en`` has no buffer
tree of its own, which gives the 372 ps at the flops' ``SE`` pins. The ports need an input and output buffer each.

The drop peaks over bank 13 in the south row, where the SRAM's 3 mW comes through the macro grid's M5 straps at a
4.32 um pitch. Denser macro straps, or more M9 pins over the bank rows, are the grid's part.

The bench, coverage, gate-level and mutant failures all come from the ``ahb`` test of the working tree's testbench,
and the structure and crossing failures from entries that the sign-off configuration does not list yet. None of
them is a layout fault. The clock skew bound of 60 ps is judged by the project's clock latency script and fails
there (81.6 ps at SS, see CTS 02), while the sign-off command reports 68.3 ps of skew and 284.3 ps of mean latency
at SS.
