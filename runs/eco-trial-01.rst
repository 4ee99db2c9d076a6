ECO trial 01: banned cells of the kit update in the routed design
=================================================================

The kit update bans every xp33 cell in all three Vt flavours and the SLVT scan flops. The trial counts them in the
final DEF of route 03 and prices a swap of each type to the smallest allowed cell of the same function in the same
flavour, by the cell sizes of the kit's LEF. ``make eco-trial`` writes the table to ``build/flow/eco_trial.txt``. The
limit is 4% of the frozen cell area, which is 13,852.5 um2 without taps, fill and macros, or 554.1 um2.

Twelve functions (36 types) have another size, and their 32,709 instances swap for 470.6 um2, 3.40% of the frozen
cell area. Half of them go to the xp5 cell of the same footprint and add nothing.

=============  =========  ================  ===========
Function       Instances  Replacement       Added um2
=============  =========  ================  ===========
AOI21          1,046      AOI21xp5          0.0
AOI22          2,512      AOI22xp5          0.0
AOI31          292        AOI31xp67         29.8
INV            7,233      INVx1             0.0
NAND2          2,173      NAND2xp5          0.0
NAND3          1,046      NAND3x1           91.5
NOR2           5,156      NOR2x1            150.4
NOR3           1,472      NOR3x1            128.8
O2A1O1I        280        O2A1O1Ixp5        8.2
OAI21          1,391      OAI21xp5          0.0
OAI22          9,500      OAI22xp5          0.0
OAI31          608        OAI31xp67         62.1
total          32,709                       470.6
=============  =========  ================  ===========

Sixteen functions (44 types) have no other size in the kit. Their 4,303 instances cover 471.0 um2 and have to be
remapped by resynthesis of their cones, so their cost is not known from this trial:

=============  =========  ===========
Function       Instances  Own um2
=============  =========  ===========
A2O1A1I        736        64.4
AOI222         26         3.8
AOI311         41         4.2
AOI32          206        21.0
AOI321         180        21.0
AOI33          86         10.0
AOI331         58         7.6
AOI332         15         2.2
OAI222         3          0.4
OAI311         34         3.5
OAI32          1,514      154.5
OAI321         56         6.5
OAI322         909        119.3
OAI33          360        42.0
OAI331         64         8.4
OAI332         15         2.2
total          4,303      471.0
=============  =========  ===========

The design holds no SLVT scan flop, because placement and repair keep flops LVT, so the flop swap costs nothing.

The swaps alone leave 83.5 um2 of the 4% for the remapped cones, which would have to come in at about 18% over
their own area. The trial does not resynthesize them, and it does not measure timing with the kit update's wire
capacitance beyond the clock latency script, so whether the ECO fits in 4% is open.
