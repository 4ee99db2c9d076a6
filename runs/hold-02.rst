Hold 02: hold of route 11 in sign-off, and the routed hold margin
=================================================================

Hold 02 reads route 11 and ECO 06 (commit 253093e, the hold rule with a 10 ps routed hold margin and 12 ps at the
ECO) with sign-off's timing, and tries larger margins from route 11's tree. Sign-off ran as
``signoff run signoff/awa.toml --only slack`` (and ``awa_eco``) on the CI build of 253093e, each in a folder of its
own. The trials ran the routing, fill and ECO stages from route 11's ``4_cts.odb`` at the flow's thread counts, and
were read with the clock checks' extraction (``flow/extract.tcl``) at FF, which gave release 1.1's sign-off hold to
0.1 ps.

=========================================  ==============  ==============  ==============  ==============
Figure                                     release 1.1     route 11        trial 13 ps     trial 16 ps
=========================================  ==============  ==============  ==============  ==============
routed hold margin, frozen / ECO (ps)      5 / 8           10 / 12         13 / 14         16 / 16
frozen hold FF, router's extraction        8.9             10.0            13.0            16.0
frozen hold FF, clock checks' extraction   7.0             3.85            6.02            10.22
frozen hold FF, sign-off                   7.0             3.85            not run         not run
frozen setup SS, router's extraction       47.7            61.4            74.8            72.8
frozen setup SS, sign-off                  51.9            69.7            not run         not run
frozen cells / cell area (um2)             94,014 /        94,391 /        97,627 /        106,628 /
                                           13,730.2        13,818.5        14,055.6        14,714.9
ECO hold FF, clock checks' extraction      not read        4.09            6.15            not read
ECO setup SS / hold FF, sign-off           31.3 / 5.9      44.2 / 4.09     not run         not run
ECO cells / added area                     98,327 / 2.85%  98,156 / 3.10%  102,560 / 3.65%  108,897 / 2.19%
=========================================  ==============  ==============  ==============  ==============

Route 11 and ECO 06 pass sign-off's slack check, with 17.8 ps and 12.9 ps more setup than release 1.1 but 3.2 ps and
1.8 ps less hold at FF. Its
worst hold end is ``u_port_a.command[70]`` from ``pa_cmd_data[70]``, an input port. The router's own extraction,
on which every repair on extracted wires decides, reads hold at FF 6.2 ps better than sign-off on route 11 and 1.9 ps
better on route 10. The two extractions differ most on the clock nets: a centre buffer's output net reads 430 ohm in
the router's and 1401 ohm in the clock checks'. The tree's upper nets carry a 0.16 um rule, which the clock checks'
extraction reads at default width (design review R4-7); that this is the whole cause was not verified.

Raising the margin buys hold in sign-off at a steep price, because thousands of scan and port ends sit between 10 and
16 ps: 13 ps adds 3,236 cells and 237 um2 and still leaves the frozen design at 6.02 ps, and 16 ps adds 12,237 cells
and 896 um2. Neither trial is kept. Instead, commit b07d788 lets the hold rule's passes on extracted wires read the clock checks'
parasitics, so that the margin need not cover the difference between the extractions, and sets the margins to 8 ps
and 7 ps, 1 ps above release 1.1's sign-off hold. Its build (route 12, ECO 07) reads +8.06 ps of hold at FF in
sign-off on the frozen design with 542 fewer delay cells than route 11 (records route 12 and ECO 07).
