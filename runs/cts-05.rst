CTS 05: the fifth attempt at the clock insertion delay, a tree built by location with equal depth
=================================================================================================

CTS 05 is a series of tree-stage trials on the frozen placement (``3_place.odb`` of commit 2c9b215, the placement of
release 1.0), each the tree stage of the working tree run alone at 8 threads, judged on its placement estimate with
the latency breakdown (``flow/clock_breakdown.tcl``), and where it was worth it routed, finished and extracted with
the flow's own route, finish and extraction scripts. Release 1.0's tree took 407.2 ps at SS (414.9 ps with the kit
update). Its breakdown on the extracted layout put about 200 ps from the pin to the tap inputs, delay buffers of 33
to 65 ps ahead of the taps, and two to four builder levels below them, ten to eleven cells in all on the latest path.

The structure now built has no builder on ``clk`` and no delay buffers: an H-tree of equal arms from four centre
buffers to 16 taps and 64 sub-taps, and below each sub-tap one branch level and one leaf level, where leaf buffers,
clock gates and SRAM clock buffers stand alike. Every register, gate-driven register and SRAM clock pin is nine cells
from the pin. The specification's clock plan describes it.

Trials
------

Latest register on placement estimates (the tree stage's view) and, where routed, on the extraction of the finished
layout at SS with the 5% derate.

=====  ================================================================  ========  =========  ==========  =====  =====
Trial  Change from the trial before                                      estimate  extracted  kit update  skew   slew
=====  ================================================================  ========  =========  ==========  =====  =====
A      taps as in release 1.0 (median cuts), three script-built levels   426.2     --         --          --     --
       below each tap (mid, branch, leaf); gates at leaf level
B      taps at the sub-quadrant centres (equal arms), two levels below   457.5     --         --          --     --
       each tap; a repeater halfway along the south leg
C      64 sub-taps on equal arms below the 16 taps, two levels below     434.9     393.9      401.6       56.9   --
       each sub-tap
D      trunk on y = 4.32 um without the repeater; gate copies within     427.7     371.1      379.0       51.3   64.1
       12 um, leaves of at most 16 registers within 14 um
E      each gate moved to its own registers' centre; first trunk         419.6     364.3      372.2       43.4   65.8
       buffer 26 um east of the pin
F      branch groups of at most 12                                       427.2     --         --          --     --
G      four centre buffers, one for each quadrant (route 09)             413.2     356.0      362.9       42.1   52.4
=====  ================================================================  ========  =========  ==========  =====  =====

Figures in ps at SS with the 5% derate; skew on the kit's extracted wires; slew is the worst tree pin at SS from
the clock slew check (``clk_trunk_1/A`` in D, ``clk_htree_0_1/A`` in E, a leaf buffer's input in G), read on D, E
and G only; -- where a trial was not routed or not read.

What each trial decided:

- A: with the taps where release 1.0 put them, the tap stage took 40 to 74 ps, because the H-tree's arms to taps at
  the centres of their sinks ran from 50 to 130 um. The arms must be equal.
- B: with equal arms and the taps driving the branch buffers directly, a tap drove up to 40 branches over a whole
  sub-quadrant, and the branch stage took 37 to 107 ps on estimates. A level of sub-taps is needed.
- C: the sub-taps made the regions alike (latest registers within 56 ps of each other on estimates), but the
  extraction read 116 ps in the trunk, 15 ps more than release 1.0. The first trunk net ran 47 um on M4: at y = 2 um
  the trunk lies on the M6 supply pair at y = 1.6 and 2.0 um, and the router took the first stretch on M4 at default
  width. Release 1.0's trunk had the same fault (38 um on M4).
- D: on y = 4.32 um, between two supply pairs, the first trunk net runs 137.5 um on M6 with no repeater, and the
  trunk took 96.7 ps. The extraction reads the trunk's resistance at default width (1,919 ohm for the 138 um net), so
  the wide rule does not shorten it in the figures. ``clk_trunk_1/A`` kept 64.1 ps of slew at SS. One register of
  ``u_port_b.command`` lay 86 um from its gate: the gate itself stayed where placement had put it while its copies
  moved to their registers.
- E: moving each gate to its registers and the first trunk buffer east took 7 ps off the latest register, and the
  trunk corner buffer's input slew to 48 ps at SS. The centre buffers, each driving two quadrant buffers over about
  133 um, left ``clk_htree_0_1/A`` 65.8 ps of slew at SS, 62.0 at TT and 60.1 at FF. This trial's route also left one
  wiring loop (net191, M1), which no later trial showed.
- F: smaller branch groups made more branches per sub-tap, and the branch stage grew to 64 ps on estimates. Stopped
  before routing; branch groups stay at 16.
- G: four centre buffers, each driving one quadrant buffer over about 99 um, brought the quadrant buffers' input slew
  to 40 ps and the latest register to 356.0 ps. Every tree pin is within 60 ps at every corner in both modes, and the
  router ended at +41.9 ps of setup at SS and +8.8 ps of hold at FF. It is the structure committed in 9049c13, and
  route 09 records it.

No trial balances arrivals: the skew left (42.1 ps at SS in G) comes from the loads and wires of paths of equal
depth, with the sparse eighths (5 to 17 registers) earliest and the dense west eighths of port A latest.

Breakdowns on the extracted layouts, latest and earliest regions (ps at SS, 5% derate; the ``centrequadrant``
heading is the script's ``centre`` and ``quadrant`` columns run together):

.. code-block:: text

   trial C
   region       pins  latest     trunk  centrequadrant   delay     tap  subtap  branch    leaf   level    gate    sram   other  levels
   subtap_6_1    726   393.9     116.0    40.4    64.2     0.0    45.1    39.0    44.5     0.0     0.0    41.0     0.0     0.0  2 (u_port_a.u_issue.cur_tag[2]$_DFFE_PP_/CLK, wire to the pin 3.7)
   subtap_4_0    446   388.8     116.0    40.4    64.2     0.0    45.1    35.9    44.1     0.0     0.0    41.8     0.0     0.0  2 (u_port_a.command[48]$_DFFE_PP_/CLK, wire to the pin 1.2)
   subtap_4_3     17   338.2     116.0    40.4    64.2     0.0    44.9    31.5    18.5    21.4     0.0     0.0     0.0     0.0  2 (u_bank[11].u_bank.req_tag[8]$_DFF_P_/CLK, wire to the pin 1.2)
   trial D
   subtap_4_0    438   371.1      96.7    40.6    65.0     0.0    45.6    36.2    44.4     0.0     0.0    41.2     0.0     0.0  2 (u_port_a.u_window.storage[229]$_DFFE_PP_/CLK, wire to the pin 1.5)
   subtap_6_1    720   370.6      96.7    40.6    65.0     0.0    45.6    42.6    42.7     0.0     0.0    34.0     0.0     0.0  2 (u_port_a.u_issue.pool_tag[33]$_DFFE_PP_/CLK, wire to the pin 3.5)
   subtap_3_3      5   322.1      96.7    40.6    61.8     0.0    43.8    32.3    19.5    26.8     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.bypass_locked$_SDFF_PP0_/CLK, wire to the pin 0.7)
   trial E
   subtap_4_0    425   364.3      97.1    40.4    64.8     0.0    43.7    35.4    44.3     0.0     0.0    38.4     0.0     0.0  2 (u_port_a.u_window.storage[233]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_6_0    450   362.9      97.1    40.4    64.8     0.0    43.6    34.8    45.4     0.0     0.0    36.6     0.0     0.0  2 (u_port_a.u_issue.pool_seq[20]$_DFFE_PP_/CLK, wire to the pin 0.3)
   subtap_3_3      5   323.5      97.1    40.4    61.6     0.0    44.1    33.0    19.5    27.0     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.bypass_locked$_SDFF_PP0_/CLK, wire to the pin 0.7)
   trial G (route 09)
   subtap_2_6    505   356.0      98.0    47.4    50.2     0.0    42.3    38.7    39.6    39.2     0.0     0.0     0.0     0.0  2 (u_port_b.u_slots.state[250]$_SDFFE_PP0P_/CLK, wire to the pin 0.6)
   subtap_1_0    435   355.9      98.0    47.4    50.5     0.0    43.0    36.0    37.0    43.3     0.0     0.0     0.0     0.0  2 (u_port_a.u_slots.state[258]$_SDFFE_PP0P_/CLK, wire to the pin 0.6)
   subtap_4_3     17   316.4      98.0    47.3    48.0     0.0    43.5    31.4    18.8    28.7     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.req_tag[20]$_DFF_P_/CLK, wire to the pin 0.8)

The trials' scripts are the tree stage of the working tree at each step; their build folders were scratch folders
outside the repository. Trial G's tree stage is byte-identical in cell count and area to the one that the clean
build of 9049c13 made (93,423 cells, 13,666.6 um2 after the tree).
