Route 09: the frozen design with the tree of release 1.1
========================================================

Route 09 is trial G of CTS 05: the tree stage committed in 9049c13 run on release 1.0's placement, then the flow's
route, finish and extraction scripts at 8 threads, and the clock report and clock slew check on the result. The clean
build of 9049c13 for signoff 06 reproduced its tree stage exactly (93,423 cells and 13,666.6 um2 after the tree).

==========================================  ======================  ===================
Figure                                      route 08 (release 1.0)  route 09
==========================================  ======================  ===================
insertion at SS / with the kit update (ps)  407.2 / 414.9           356.0 / 362.9
insertion at TT / FF (ps)                   314.6 / 258.3           274.9 / 225.8
skew at SS / TT / FF (ps)                   52.2 / 39.1 / 32.4      42.1 / 31.3 / 25.4
skew at SS with the kit update (ps)         52.5                    42.9
tree pins over 60 ps, SS (worst)            117 (72.8)              0 (52.4)
worst tree pin slew, TT / FF (ps)           69.8 / 68.3             44.6 / 43.0
register and SRAM pin slew, SS (ps)         not read                32.1
cells on the latest register's clock path   11                      9
clock buffers / clock gates                 1,326 / 2,191           1,263 / 2,265
hold buffers                                2,251                   1,407
setup WNS SS / hold WNS FF, router (ps)     24.1 / 8.9              41.9 / 8.8
overflow / router markers                   0 / 0                   0 / 0
cells / cell area, final (um2)              94,520 / 14,619.2       93,781 / 13,704.4
==========================================  ======================  ===================

Slews come from the clock slew check in both modes; functional and shift mode read the same figures. Route 08's
worst tree pin at every corner was ``clk_trunk_1/A``. The clock buffers count ``hclk``'s eight.

The latest register's clock path at SS on the extraction, each line a cell with the wire into it (from the path
listing of a scratch script outside the repository, which walks the tree as ``clock_breakdown.tcl`` does):

.. code-block:: text

   cell            ref            input    wire    output   cell   input slew  fanout
   clk_trunk_0     BUFx24         13.1     13.1    46.2     33.1   31.1        1
   clk_trunk_1     BUFx24         60.7     14.5    98.0     37.3   48.3        4
   clk_centre_1_0  BUFx24         109.7    11.7    145.4    35.7   40.9        1
   clk_htree_1_0   BUFx24         157.1    11.6    195.6    38.5   39.9        4
   clk_tap_1_3     BUFx24         202.1    6.5     237.9    35.8   33.4        4
   clk_subtap_2_6  BUFx24         241.6    3.7     276.6    34.9   25.5        8
   clk_branch_2_6_7 BUFx16f       279.8    3.2     316.2    36.4   28.0        14
   clk_leaf_2_6_11 BUFx8          319.0    2.8     355.4    36.5   37.9        10
   u_port_b.u_slots.state[250]/CLK        0.6     356.0

The breakdown on the extracted layout, every sub-tap region (ps at SS with the 5% derate; ``centrequadrant`` is the
``centre`` and ``quadrant`` columns run together):

.. code-block:: text

   region       pins  latest     trunk  centrequadrant   delay     tap  subtap  branch    leaf   level    gate    sram   other  levels
   sram           22   355.9      98.0    47.4    50.5     0.0    43.0    35.1    37.0     0.0     0.0     0.0    42.6     0.0  2 (u_bank[8].u_bank.u_ram.u_ram/rclk, wire to the pin 2.2)
   subtap_0_0    521   344.2      98.0    47.4    50.5     0.0    43.0    36.1    33.0    35.4     0.0     0.0     0.0     0.0  2 (u_port_a.u_slots.state[652]$_SDFFE_PP0P_/CLK, wire to the pin 0.7)
   subtap_0_1    342   342.8      98.0    47.4    50.5     0.0    43.0    35.1    33.7    34.1     0.0     0.0     0.0     0.0  2 (u_port_b.u_release.done_seen_drain[16]$_DFF_P_/CLK, wire to the pin 0.9)
   subtap_0_2    245   345.8      98.0    47.4    50.5     0.0    42.7    34.8    33.6    37.6     0.0     0.0     0.0     0.0  2 (u_port_b.u_release.done_seen_drain[19]$_DFF_P_/CLK, wire to the pin 1.2)
   subtap_0_3    316   350.0      98.0    47.4    50.5     0.0    42.7    34.5    38.6     0.0     0.0    37.7     0.0     0.0  2 (u_bank[3].u_bank.queue_row[23]$_DFFE_PP_/CLK, wire to the pin 0.6)
   subtap_0_4    312   344.9      98.0    47.4    50.2     0.0    42.6    35.5    35.3     0.0     0.0    35.3     0.0     0.0  2 (u_bank[15].u_bank.queue_row[21]$_DFFE_PP_/CLK, wire to the pin 0.6)
   subtap_0_5    255   336.1      98.0    47.4    50.2     0.0    42.6    32.2    31.3     0.0     0.0    34.0     0.0     0.0  2 (u_csr.xrdata[12]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_0_6    587   354.4      98.0    47.4    50.2     0.0    42.2    43.9    41.1     0.0     0.0    31.2     0.0     0.0  2 (u_port_b.u_overflow.storage[779]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_0_7    442   349.9      98.0    47.4    50.2     0.0    42.2    37.3    40.0     0.0     0.0    34.4     0.0     0.0  2 (u_port_b.command[13]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_1_0    435   355.9      98.0    47.4    50.5     0.0    43.0    36.0    37.0    43.3     0.0     0.0     0.0     0.0  2 (u_port_a.u_slots.state[258]$_SDFFE_PP0P_/CLK, wire to the pin 0.6)
   subtap_1_1    351   339.3      98.0    47.4    50.5     0.0    43.0    35.2    30.7    33.5     0.0     0.0     0.0     0.0  2 (u_bank[8].u_bank.turn_b$_SDFFE_PP0P_/CLK, wire to the pin 0.9)
   subtap_1_2    140   331.1      98.0    47.4    50.5     0.0    42.7    32.3    27.4    32.4     0.0     0.0     0.0     0.0  2 (u_bank[9].u_bank.pending_tag[50]$_DFF_P_/CLK, wire to the pin 0.4)
   subtap_1_3    219   333.4      98.0    47.4    50.5     0.0    42.7    32.4    28.1    33.8     0.0     0.0     0.0     0.0  2 (u_bank[11].u_bank.pending_lane[4]$_DFF_P_/CLK, wire to the pin 0.4)
   subtap_1_4    280   332.7      98.0    47.4    50.2     0.0    42.6    35.6    27.6    30.5     0.0     0.0     0.0     0.0  2 (u_bank[15].u_bank.pending_row[20]$_DFF_P_/CLK, wire to the pin 0.8)
   subtap_1_5    252   330.3      98.0    47.4    50.2     0.0    42.6    31.9    29.5     0.0     0.0    30.3     0.0     0.0  2 (u_csr.xrdata[10]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_1_6    594   354.2      98.0    47.4    50.2     0.0    42.2    38.6    41.5     0.0     0.0    35.9     0.0     0.0  2 (u_port_b.u_overflow.storage[385]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_1_7    245   341.9      98.0    47.4    50.2     0.0    42.2    33.1    31.9     0.0     0.0    38.1     0.0     0.0  2 (u_port_b.command[25]$_DFFE_PP_/CLK, wire to the pin 1.0)
   subtap_2_0    621   355.7      98.0    47.4    50.5     0.0    43.0    37.6    42.2    36.5     0.0     0.0     0.0     0.0  2 (u_port_a.u_slots.state[538]$_SDFFE_PP0P_/CLK, wire to the pin 0.5)
   subtap_2_1    482   347.7      98.0    47.4    50.5     0.0    43.0    35.1    37.0     0.0     0.0    36.4     0.0     0.0  2 (u_port_a.u_release.u_queue.storage[14]$_DFFE_PP_/CLK, wire to the pin 0.3)
   subtap_2_2    329   339.0      98.0    47.4    50.5     0.0    43.0    35.6    30.3    33.7     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.bypass_tag[0]$_DFF_P_/CLK, wire to the pin 0.6)
   subtap_2_3     95   336.5      98.0    47.4    50.5     0.0    43.0    32.4    32.6    32.1     0.0     0.0     0.0     0.0  2 (u_bank[11].u_bank.pending_lane[5]$_DFF_P_/CLK, wire to the pin 0.6)
   subtap_2_4    309   337.6      98.0    47.4    50.2     0.0    43.6    36.0    29.3    32.6     0.0     0.0     0.0     0.0  2 (u_bank[4].u_bank.res_lane[1]$_DFF_P_/CLK, wire to the pin 0.5)
   subtap_2_5    416   337.2      98.0    47.4    50.2     0.0    43.6    35.1    32.7     0.0     0.0    30.0     0.0     0.0  2 (u_port_b.u_release.drain_tag[19]$_DFFE_PP_/CLK, wire to the pin 0.1)
   subtap_2_6    505   356.0      98.0    47.4    50.2     0.0    42.3    38.7    39.6    39.2     0.0     0.0     0.0     0.0  2 (u_port_b.u_slots.state[250]$_SDFFE_PP0P_/CLK, wire to the pin 0.6)
   subtap_2_7    147   337.1      98.0    47.4    50.2     0.0    42.3    33.2    28.8    36.7     0.0     0.0     0.0     0.0  2 (u_port_b.u_slots.state[674]$_SDFFE_PP0P_/CLK, wire to the pin 0.5)
   subtap_3_0    393   354.7      98.0    47.4    50.5     0.0    43.0    35.8    45.2     0.0     0.0    34.3     0.0     0.0  2 (u_port_a.command[78]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_3_1    374   347.8      98.0    47.4    50.5     0.0    43.0    35.5    35.8     0.0     0.0    37.0     0.0     0.0  2 (u_port_a.command[32]$_DFFE_PP_/CLK, wire to the pin 0.5)
   subtap_3_2    220   343.8      98.0    47.4    50.5     0.0    43.0    32.4    34.4    37.1     0.0     0.0     0.0     0.0  2 (u_port_a.u_issue.lane_row[12]$_SDFFE_PP0P_/CLK, wire to the pin 1.0)
   subtap_3_3      5   318.3      98.0    47.4    50.5     0.0    43.0    32.3    19.6    26.8     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.bypass_locked$_SDFF_PP0_/CLK, wire to the pin 0.7)
   subtap_3_4    366   343.8      98.0    47.4    50.2     0.0    43.6    34.0    35.2    34.7     0.0     0.0     0.0     0.0  2 (u_port_b.u_issue.lane_bank[12]$_SDFFE_PP0P_/CLK, wire to the pin 0.7)
   subtap_3_5    382   340.3      98.0    47.4    50.2     0.0    43.6    35.1    30.8    34.8     0.0     0.0     0.0     0.0  2 (u_bank[7].u_bank.res_status[1]$_SDFF_PP0_/CLK, wire to the pin 0.4)
   subtap_3_6    242   353.4      98.0    47.4    50.2     0.0    42.3    36.1    36.9    41.5     0.0     0.0     0.0     0.0  2 (u_port_b.u_slots.busy$_SDFF_PP0_/CLK, wire to the pin 1.0)
   subtap_3_7     99   328.9      98.0    47.4    50.2     0.0    42.3    33.7    27.3    29.0     0.0     0.0     0.0     0.0  2 (u_port_b.u_slots.state[151]$_SDFFE_PP0P_/CLK, wire to the pin 1.0)
   subtap_4_0    425   355.0      98.0    47.3    48.0     0.0    43.3    35.5    44.3     0.0     0.0    38.3     0.0     0.0  2 (u_port_a.u_window.storage[233]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_4_1    343   349.0      98.0    47.3    48.0     0.0    43.3    35.6    36.4    40.1     0.0     0.0     0.0     0.0  2 (u_bank[0].u_bank.pending_group[18]$_DFF_P_/CLK, wire to the pin 0.3)
   subtap_4_2    101   339.9      98.0    47.3    48.0     0.0    43.5    31.2    29.2    42.2     0.0     0.0     0.0     0.0  2 (u_bank[1].u_bank.pending_tag[9]$_DFF_P_/CLK, wire to the pin 0.4)
   subtap_4_3     17   316.4      98.0    47.3    48.0     0.0    43.5    31.4    18.8    28.7     0.0     0.0     0.0     0.0  2 (u_bank[3].u_bank.req_tag[20]$_DFF_P_/CLK, wire to the pin 0.8)
   subtap_4_4    192   340.5      98.0    47.2    49.1     0.0    41.5    34.4    35.2    33.9     0.0     0.0     0.0     0.0  2 (u_bank[5].u_bank.bypass_tag[14]$_DFF_P_/CLK, wire to the pin 1.2)
   subtap_4_5    273   334.3      98.0    47.2    49.1     0.0    41.5    32.5    31.3     0.0     0.0    34.2     0.0     0.0  2 (u_port_b.u_release.fetch_entry[6]$_DFFE_PP_/CLK, wire to the pin 0.4)
   subtap_4_6    247   346.0      98.0    47.2    49.1     0.0    42.9    36.1    36.5     0.0     0.0    35.8     0.0     0.0  2 (u_port_b.u_release.u_queue.storage[45]$_DFFE_PP_/CLK, wire to the pin 0.3)
   subtap_4_7    236   342.3      98.0    47.2    49.1     0.0    42.9    32.2    36.1    35.7     0.0     0.0     0.0     0.0  2 (u_port_b.u_slots.abort[10]$_SDFFE_PP0P_/CLK, wire to the pin 1.0)
   subtap_5_0    426   352.3      98.0    47.3    48.0     0.0    43.3    35.4    43.8     0.0     0.0    36.4     0.0     0.0  2 (u_port_a.u_overflow.storage[1882]$_DFFE_PP_/CLK, wire to the pin 0.2)
   subtap_5_1    496   348.7      98.0    47.3    48.0     0.0    43.3    38.3    38.9     0.0     0.0    34.4     0.0     0.0  2 (u_port_a.u_issue.pool_stamp[105]$_DFFE_PP_/CLK, wire to the pin 0.5)
   subtap_5_2    121   337.6      98.0    47.3    48.0     0.0    43.5    32.7    30.2    37.5     0.0     0.0     0.0     0.0  2 (u_port_a.u_issue.lane_tag[53]$_SDFFE_PP0P_/CLK, wire to the pin 0.5)
   subtap_5_3     18   327.8      98.0    47.3    48.0     0.0    43.5    30.9    24.9    34.8     0.0     0.0     0.0     0.0  2 (u_bank[4].u_bank.req_tag[18]$_DFF_P_/CLK, wire to the pin 0.5)
   subtap_5_4    100   338.7      98.0    47.2    49.1     0.0    41.5    34.0    33.9     0.0     0.0    34.8     0.0     0.0  2 (u_log.g_record[0].word[55]$_DFF_P_/CLK, wire to the pin 0.1)
   subtap_5_5    340   346.6      98.0    47.2    49.1     0.0    41.5    34.4    34.6    41.4     0.0     0.0     0.0     0.0  2 (u_bank[7].u_bank.pending_tag[40]$_DFF_P_/CLK, wire to the pin 0.4)
   subtap_5_6    235   344.5      98.0    47.2    49.1     0.0    42.9    36.2    35.5     0.0     0.0    35.0     0.0     0.0  2 (u_port_b.u_window.storage[39]$_DFFE_PP_/CLK, wire to the pin 0.6)
   subtap_5_7    244   333.3      98.0    47.2    49.1     0.0    42.9    33.0    29.4     0.0     0.0    33.3     0.0     0.0  2 (u_port_b.command[104]$_DFFE_PP_/CLK, wire to the pin 0.5)
   subtap_6_0    450   354.4      98.0    47.3    48.0     0.0    43.3    34.8    45.7     0.0     0.0    37.0     0.0     0.0  2 (u_port_a.u_issue.pool_seq[20]$_DFFE_PP_/CLK, wire to the pin 0.3)
   subtap_6_1    588   351.8      98.0    47.3    48.0     0.0    43.3    37.6    40.1     0.0     0.0    37.0     0.0     0.0  2 (u_port_a.u_issue.pool_first[30]$_DFFE_PP_/CLK, wire to the pin 0.6)
   subtap_6_2    227   342.0      98.0    47.3    48.0     0.0    42.8    33.8    32.3     0.0     0.0    38.5     0.0     0.0  2 (u_log.g_release[2].word[48]$_DFF_P_/CLK, wire to the pin 1.5)
   subtap_6_3     15   322.9      98.0    47.3    48.0     0.0    42.8    30.1    24.6    31.9     0.0     0.0     0.0     0.0  2 (u_port_a.u_issue.lane_tag[41]$_SDFFE_PP0P_/CLK, wire to the pin 0.2)
   subtap_6_4    166   343.8      98.0    47.2    49.1     0.0    41.0    38.4    33.1    36.6     0.0     0.0     0.0     0.0  2 (u_port_b.u_issue.seen_events_2[8]$_DFF_P_/CLK, wire to the pin 0.4)
   subtap_6_5    519   345.8      98.0    47.2    49.1     0.0    41.0    36.7    37.6    35.4     0.0     0.0     0.0     0.0  2 (u_port_b.u_issue.rec_index[29]$_DFF_P_/CLK, wire to the pin 0.8)
   subtap_6_6    297   343.2      98.0    47.2    49.1     0.0    42.4    35.5    35.7     0.0     0.0    34.7     0.0     0.0  2 (u_port_b.u_issue.pool_stamp[41]$_DFFE_PP_/CLK, wire to the pin 0.5)
   subtap_6_7    371   348.6      98.0    47.2    49.1     0.0    42.4    36.1    37.7    37.4     0.0     0.0     0.0     0.0  2 (u_port_b.u_link.u_errors.read_pointer[0]$_SDFFE_PP0P_/CLK, wire to the pin 0.7)
   subtap_7_0    396   349.9      98.0    47.3    48.0     0.0    43.3    34.8    45.3    33.0     0.0     0.0     0.0     0.0  2 (u_port_a.u_link.message[50]$_SDFFE_PP0P_/CLK, wire to the pin 0.3)
   subtap_7_1    688   350.7      98.0    47.3    48.0     0.0    43.3    37.7    40.0     0.0     0.0    35.9     0.0     0.0  2 (u_port_a.u_link.u_errors.storage[35]$_DFFE_PP_/CLK, wire to the pin 0.5)
   subtap_7_2    187   340.7      98.0    47.3    48.0     0.0    42.8    32.1    31.9     0.0     0.0    39.7     0.0     0.0  2 (u_log.g_record[0].word[19]$_DFF_P_/CLK, wire to the pin 1.0)
   subtap_7_3     22   321.4      98.0    47.3    48.0     0.0    42.8    30.1    25.3     0.0     0.0    29.5     0.0     0.0  2 (u_log.g_record[0].word[34]$_DFF_P_/CLK, wire to the pin 0.4)
   subtap_7_4    143   346.4      98.0    47.2    49.1     0.0    41.0    36.4    33.3     0.0     0.0    40.6     0.0     0.0  2 (u_log.g_record[2].word[11]$_DFF_P_/CLK, wire to the pin 0.8)
   subtap_7_5    397   343.7      98.0    47.2    49.1     0.0    41.0    35.3    36.0     0.0     0.0    36.6     0.0     0.0  2 (u_port_b.u_issue.pool_first[232]$_DFFE_PP_/CLK, wire to the pin 0.6)
   subtap_7_6    307   346.4      98.0    47.2    49.1     0.0    42.4    35.6    36.1     0.0     0.0    37.1     0.0     0.0  2 (u_port_b.u_issue.pool_first[98]$_DFFE_PP_/CLK, wire to the pin 1.0)
   subtap_7_7    331   342.8      98.0    47.2    49.1     0.0    42.4    34.0    34.3     0.0     0.0    37.3     0.0     0.0  2 (u_port_b.u_link.u_grants.storage[213]$_DFFE_PP_/CLK, wire to the pin 0.6)

The clock report:

.. code-block:: text

   wires                corner earliest   latest     skew     pins  latest pin
   extracted            SS        313.9    356.0     42.1    19461  u_port_b.u_slots.state[250]$_SDFFE_PP0P_/CLK
   extracted            TT        243.6    274.9     31.3    19461  u_port_a.u_slots.state[538]$_SDFFE_PP0P_/CLK
   extracted            FF        200.3    225.8     25.4    19461  u_port_a.u_slots.state[258]$_SDFFE_PP0P_/CLK
   kit_update           SS        320.0    362.9     42.9    19461  u_port_a.u_slots.state[258]$_SDFFE_PP0P_/CLK
   kit_update           TT        248.4    280.4     32.0    19461  u_port_a.u_slots.state[258]$_SDFFE_PP0P_/CLK
   kit_update           FF        204.3    230.5     26.2    19461  u_port_a.u_slots.state[258]$_SDFFE_PP0P_/CLK
