Route 10: the frozen design with the tree of CTS 05 and the repairs of signoff 06
=================================================================================

Route 10 is the frozen design as commit db3d06f builds it: the tree of route 09, with electrical repair (the test
ports freed from case analysis) after the timing repairs of the tree stage and of global route, and detailed routing
from M2. It was first built as a trial on release 1.0's placement, then by the clean build of signoff 07, which gave
the same figures (13,730.2 um2 and 94,014 cells).

========================================  ======================  ======================
Figure                                    route 09                route 10
========================================  ======================  ======================
insertion at SS / with the kit update     356.0 / 362.9 ps        355.6 / 362.6 ps
insertion at TT / FF                      274.9 / 225.8 ps        274.3 / 226.0 ps
skew at SS / TT / FF                      42.1 / 31.3 / 25.4 ps   42.5 / 31.6 / 27.0 ps
worst tree pin slew at SS / TT / FF       52.4 / 44.6 / 43.0 ps   53.6 / 44.5 / 43.0 ps
signal pins over their slew limit, SS     103 (sign-off)          0 (trial, both modes)
slew repairs at the tree stage            none                    4 nets: 3 resized, 2 buffers
slew repairs at global route              none                    21 nets: 21 resized, 7 buffers
router's M1 wiring and patches            119 wires, 71 patches   none
setup WNS SS / hold WNS FF, router        41.9 / 8.8 ps           47.7 / 8.9 ps
hold buffers                              1,407                   1,457
overflow / router markers                 0 / 0                   0 / 0
cells / cell area, final                  93,781 / 13,704.4 um2   94,014 / 13,730.2 um2
========================================  ======================  ======================

The pins over their slew limit were read with the kit's rules at SS in both modes on the trial's extraction (no pin
over); signoff 07 judges them with its own. The clock figures come from the project's clock report and clock slew
check in signoff 07. The latest register is now ``u_port_b.u_slots.state[418]``, under the same sub-tap and leaf as
route 09's.

The breakdown on the extracted layout, the latest and the earliest regions (ps at SS with the 5% derate;
``centrequadrant`` is the ``centre`` and ``quadrant`` columns run together):

.. code-block:: text

   region       pins  latest     trunk  centrequadrant   delay     tap  subtap  branch    leaf   level    gate    sram   other  levels
   subtap_2_6    505   355.6      97.8    46.1    50.2     0.0    42.5    38.9    40.0    39.3     0.0     0.0     0.0     0.0  2 (u_port_b.u_slots.state[418]$_SDFFE_PP0P_/CLK, wire to the pin 0.7)
   subtap_4_0    425   355.5      97.8    46.0    48.4     0.0    43.1    35.4    46.0     0.0     0.0    38.5     0.0     0.0  2 (u_port_a.u_window.storage[229]$_DFFE_PP_/CLK, wire to the pin 0.3)
   sram           22   355.3      97.8    46.1    50.2     0.0    43.2    35.2    37.6     0.0     0.0     0.0    42.7     0.0  2 (u_bank[8].u_bank.u_ram.u_ram/rclk, wire to the pin 2.6)
   subtap_2_0    621   354.8      97.8    46.1    50.2     0.0    43.2    37.7    42.7    36.7     0.0     0.0     0.0     0.0  2 (u_port_a.u_slots.state[538]$_SDFFE_PP0P_/CLK, wire to the pin 0.5)
   subtap_4_3     17   315.7      97.8    46.0    48.4     0.0    43.2    31.7    19.0    28.8     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.req_tag[20]$_DFF_P_/CLK, wire to the pin 0.9)
   subtap_3_3      5   316.7      97.8    46.1    50.2     0.0    43.2    32.2    19.7    26.9     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.bypass_locked$_SDFF_PP0_/CLK, wire to the pin 0.7)
   subtap_7_3     22   320.0      97.8    46.0    48.4     0.0    42.3    30.2    25.3     0.0     0.0    29.8     0.0     0.0  2 (u_log.g_record[0].word[34]$_DFF_P_/CLK, wire to the pin 0.4)
