Route 14: the frozen design with the mended lane issue
======================================================

Route 14 is the frozen layout of d5bb9b8 and later, built by ``make all`` on a clean checkout at the flow's thread
counts. The lane issue change (bench-02) is an RTL change of the frozen design, so the layout was built again from
synthesis. The outline, pins, macro places, power grid and clock tree script are those of route 13. Two layouts of
earlier commits of the change came first and were not kept.

=============================================  ==============  ==============  ==============
Figure                                         trial 14p       trial 14a       route 14
=============================================  ==============  ==============  ==============
RTL                                            9e100a2         c3f1a79         d5bb9b8
cells at synthesis                             85,498          84,839          84,426
setup after the tree, placement estimates      +51.2 ps        +45.0 ps        +50.4 ps
setup / hold, router's extraction              +41.6 / 8.1 ps  +58.6 / 8.2 ps  +44.6 / 8.4 ps
cells, cell area after routing                 99,299,         97,722,         97,965,
                                               14,432.0 um2    14,395.1 um2    14,370.2 um2
router violations                              0               0               0
ECO: setup at SS after the replacements        -167.3 ps       -137.6 ps       see eco-09
ECO: final setup at SS / hold at FF            +32.9 / 7.8 ps  -30.4 / 7.2 ps  see eco-09
ECO: area added                                591.4 um2,      401.9 um2,      see eco-09
                                               4.10%           2.79%
=============================================  ==============  ==============  ==============

Route 13 had 80,770 cells at synthesis and 93,704 cells (13,916.6 um2) after routing. The lane issue adds about 3,700
cells at synthesis (4.5%), most of them in the pool's index compare, its second age order, the held group's
registers and the choice of an entry to leave. The count is 5.5% over the specification's planned 80,000.

Trial 14p was the layout of the first form of the mend. Its ECO closed timing but added 4.10% of cell area, over the
bound of 4%, and the burst runs of bench-02 then found stalls of both ports in that RTL, so it was not taken further.

Trial 14a was the layout of c3f1a79. The ECO's replacements cost the issue logic of port B 185 ps at SS on the kit
update's wires, and the repair ended at -30.4 ps. The worst path ran from a pool entry's first granule through the
index compare of the OPEN in the command register against the pool, which fed the choice of the lane registers'
source::

     7   91.9  436.1 v u_port_b.u_issue.pool_first[96]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     2   26.2  489.7 v _102150_/CON (FAx1_ASAP7_75t_SL)
     3   50.2  634.4 ^ _111230_/Y (AOI322xp5_ASAP7_75t_SL)
     4   77.0  767.6 ^ _111240_/Y (AOI322xp5_ASAP7_75t_SL)
    13   26.5 1060.5 v rebuffer7423/Y (BUFx12f_ASAP7_75t_SL)
    16   72.3 1132.8 v remap21328/Y (OR4x2_ASAP7_75t_SL)
     1   25.6 1230.2 ^ _147078_/Y (OAI211xp5_ASAP7_75t_SL)
          0.1 1230.2 ^ u_port_b.u_issue.lane_tag[95]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
               -30.4   slack (VIOLATED)

Two ECO trials on copies of trial 14a's database did not close it: one let the repair route another round for any
gain (-31.0 ps), and one also priced a percent of period at ten percent of area (-32.7 ps). Neither was kept. The
compare was taken off the OPEN in d5bb9b8 (see the specification's Lane issue), and route 14 is its layout.

The project's checks and sign-off's figures of route 14 are in signoff 12, which ran on this build.
