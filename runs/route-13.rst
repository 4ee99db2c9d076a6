Route 13: the frozen design with the macro clock gates and the bank's register enables
======================================================================================

Route 13 is the frozen layout of commit c12c992 and later (RTL of 17d7e3d and 7e8739b, tree script and settings of
c12c992), built by ``make final gds`` at the flow's thread counts and read with the project's clock checks. Four
trials came first, on working trees between 17d7e3d and c12c992 that differ as the table shows. Each was read with the clock report and the slew check on the clock
checks' extraction, and two with sign-off's power check (``signoff run --only power``).

==========================================  ============  ============  ============  ============  ============
Figure                                      trial a       trial b       trial c       trial d       route 13
==========================================  ============  ============  ============  ============  ============
macro clock gates / bank enables            yes / no      yes / yes     yes / no      yes / no      yes / yes
SRAM gate cell                              ICGx5         ICGx8DC       ICGx8DC       ICGx8DC       ICGx8DC
sub-tap sharing, ``BUFx24`` branches        no            no            no            yes           yes
insertion at SS, kit update (ps)            374.7, 381.3  373.3, 380.6  370.9, not    360.6, 367.3  366.3, 373.3
                                                                        read
skew at SS / TT / FF (ps)                   66.8 / 49.6   59.7 / 48.4   61.2 / 48.3   51.9 / 41.5   53.7 / 44.2
                                            / 39.5        / 41.5        / 39.7        / 34.2        / 36.5
latest sink at SS                           bank 10 read  port A issue  port A        bank 7 read   port A issue
                                            clock         register      command       clock         register
worst tree slew at SS (ps)                  70.7 (38      61.8 (3 leaf  not read      48.5          49.1
                                            gates)        inputs)
setup / hold, router's extraction (ps)      44.1 / 8.3    38.2 / 8.4    64.5 / 8.5    89.6 / 6.9    49.3 / 8.3
cells, cell area (um2)                      91,829,       93,527,       91,924,       91,627,       93,704,
                                            13,599.3      13,914.9      13,630.0      13,604.3      13,916.6
power at the workload, frozen (mW)          145.7         142.3         not run       not run       see power-02
==========================================  ============  ============  ============  ============  ============

Trial a put the 38 macro clock pins behind the tree's usual gate cell, ``ICGx5``, which drives a 25 fF pin with 70.7
ps of slew at SS and made the bank read clocks the latest sinks. ``ICGx8DC`` drives such a pin about as fast as the
``BUFx16f`` that stood there in release 1.2, and trials b and c brought the macro pins back among the registers.
Their latest sinks were then registers of port A. The new netlists put 746 to 816 registers and many gates into the
west sub-tap regions (435 to 621 in route 12), where one sub-tap drove 16 branch buffers::

     4   28.6   30.7   53.0  197.1 ^ clk_htree_0_0/Y (BUFx24_ASAP7_75t_L)
     4   19.6   23.5   45.8  242.9 ^ clk_tap_1_0/Y (BUFx24_ASAP7_75t_L)
    16   51.3   44.7   45.3  288.2 ^ clk_subtap_2_0/Y (BUFx24_ASAP7_75t_L)
    10   21.1   26.3   45.9  334.1 ^ clk_branch_2_0_6/Y (BUFx16f_ASAP7_75t_L)
    10    7.8   20.6   36.1  370.2 ^ clk_leaf_2_0_0/Y (BUFx8_ASAP7_75t_L)

Trial d and route 13 give a sub-tap at most 8 branch buffers, with further sub-taps beside the first on the same tap
(a ``BUFx24`` input loads the tap with 2.3 fF), and give branches of 13 to 16 loads a ``BUFx24``. The latest path of
route 13 then reads 40.9 ps in its sub-tap stage and 42.1 ps in its branch stage. The quadrant stage reads 3 to 4 ps
more than in route 12 at the same buffer places, which was not traced further. Route 13 exceeds the specification's
stage budgets by up to 2.6 ps (see the specification's Clock plan) and meets the 380 ps bound with the kit update's
wires with 6.7 ps to spare.

The project's checks of route 13 (working tree of c12c992 in a cache build folder): clock report PASS at SS, TT and
FF on both extractions, slew PASS in both modes (worst tree pin 49.1 ps at SS, macro clock pins 35.2 ps), hold rule
PASS in both modes, layout check PASS (setup 49.3 ps, hold 26.4 ps at SS in func). ``make sram-gate-report`` puts
each of the 38 gates within 6.0 um of its pin, with enable setup at SS from 81.8 ps and enable hold at FF from
103.2 ps. Trials b to d were not run through the ECO, and trial c's kit-update figures were not read. The
figures of route 13 in sign-off are in signoff 11, which rebuilt it from a clean checkout.
