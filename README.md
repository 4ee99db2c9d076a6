# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front ends
and the write-buffer back end. It locks every 4 KiB granule of an atomic write group in a 16-bank lock table, grants
the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of the two
ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22 SRAM
macros, about 80,000 cells and seven lookup lanes per port.

![Layout](doc/images/layout.png)

Layout of run route-13 at commit c12c992 (`make doc/images/layout.png`), with the SRAM macros in blue, the cells in
grey and the clock tree of `clk` in red down to the sub-taps and in yellow below them, where the SRAM clock gates
stand. The routed picture of the same run is [doc/images/final.png](doc/images/final.png)
(`make doc/images/final.png`). Both were drawn from the cache build of the working tree of b79bd78, whose route 13
is byte-identical to that of signoff 11.

## Status

Release 1.2 (commit 99bdae0) is the released design. Main carries the changes that follow it: a clock gate in front
of each SRAM clock pin, the bank's register enables and the clock tree that serves them (see the specification's
section Changes after the freeze). These cut the power at the workload by 34%, to 142.6 mW on the frozen design and
143.6 mW on the ECO, and every target of the specification is still met at both levels. The figures below come
from signoff 11, `make signoff` on a clean checkout of 34b11a8, whose layouts are route 13 and ECO 08 (commit
c12c992 and later), and from its project checks. Its sign-off runs were repeated on the same build after the first
ones ran out of memory beside a CI run (see its record). The record and release runs of release 1.3 are still to come.

| Target | Specification | Frozen design (`awa`) | ECO (`awa_eco`) | Run |
|---|---|---|---|---|
| Power at the workload | no limit; release 1.3 aims at 15% below release 1.2 (185.1 / 185.8 mW) | 142.6 mW (release 1.2: 217.8) | 143.6 mW (release 1.2: 218.6) | signoff-11, signoff-eco-09, power-02 |
| Cells | about 80,000 at synthesis, at most 160,000 after layout | 80,770 at synthesis, 93,704 (13,916.6 um2) after layout | 97,754 (14,413.9 um2) | signoff-11, route-13, eco-08 |
| Setup at SS | no violation | +59.6 ps (release 1.2: +69.1) | +35.9 ps (release 1.2: +33.6) with the kit update's wires | signoff-11, signoff-eco-09 |
| Hold at FF | no violation | +7.57 ps (+25.1 ps at SS; release 1.2: +8.06) | +6.51 ps (release 1.2: +6.50) | signoff-11, signoff-eco-09 |
| Delay cells under the setup floor | none under 60 ps of setup at SS | 0 of 1,212 (85.2 um2) | 0 | route-13, eco-08, signoff-11 |
| Clock skew | 60 ps at each corner | 53.7 / 44.2 / 36.5 ps at SS / TT / FF | same tree, 54.9 ps at SS with the kit update | signoff-11 |
| Insertion delay | 380 ps at SS | 366.3 ps | 373.3 ps with the kit update | signoff-11 |
| Clock slew | 60 ps | 49.1 ps worst at SS in both modes, macro clock pins 35.2 ps | same tree | signoff-11 |
| SLVT share | at most 35%, no SLVT clock cell | 5.9%, flops, clock buffers and clock gates all LVT | frozen only | signoff-11 |
| Utilization | 62% at the start | 70.4% with macros (70.9% with the taps, as sign-off counts it) | frozen only | signoff-11 |
| Static IR drop | 3% per rail | 1.07% | 1.07% | signoff-11, signoff-eco-09 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items) | clean (DRC 3 of 3, LVS 7 of 7 items) | signoff-11, signoff-eco-09 |
| Lock rate per lane | at least 1.0 | 1.0 | same | signoff-11 |
| Grant latency | at most 8 cycles | 7 | same | signoff-11 |
| Sustained rate | no lower than release 1.2 (2.726) | 2.726 | same | signoff-11 |
| Clock-domain crossings | synchronized or qualified | pass, 10 of 10 items | same RTL | signoff-11 |
| Coverage | 90% of lines and branches | 100% of 1,170 lines and 452 branches | same RTL | signoff-11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | same RTL | signoff-11 |
| Scan shift | pass | 16 chains, pass | frozen only | signoff-11 |
| Four-state outputs after reset | none unknown | none | frozen only | signoff-11 |
| Equivalence | equal | synthesized netlist equal to the RTL, routed netlist equal to the synthesized one | equal to the synthesized netlist | signoff-11 |
| Banned instances left | none | not applicable | 0 | eco-08, signoff-11 |
| Cell area added by the ECO | at most 4% | not applicable | 497.3 um2, 3.57% | eco-08, signoff-eco-09 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on `record` alone, 28 checks passed | SIGNOFF FAIL on `record` alone, 29 checks passed | signoff-11, signoff-eco-09 |

Both sign-off runs fail only the `record` check, which compares a run with release 1.2's record within 2%. Four
figures moved, as the changes intend or as the new netlist brings: power (142.6 against 217.8 mW), timed endpoints
(92,438 against 90,050), excepted endpoints (662 against 664) and wire length (774 against 734 mm on the frozen
design). The record run of release 1.3 is to give the new record. The worst setup path at SS (59.6 ps) now lies in
port A's issue logic and carries no delay cell, where release 1.2's ended at an SRAM address pin behind one. The
project's checks passed 10 of 10 with none listed, and `signoff/pending` is empty. Release 1.2's figures, the
changes of each release and the open items in full are in [Release history](doc/releases.rst). The items still open
are:

- Release 1.0's clock insertion is 27 ps over the specification, which a chip still using it must allow for.
- Route 13's tree runs up to 2.6 ps over five stage budgets, and with the kit update it keeps 6.7 ps under the bound
  against the 7 ps that the budget keeps for sign-off's own timing (design review R5-29).
- The sub-tap split gives the first sub-tap 8 branches and the next the rest (R5-26), and the tree script's check of
  the SRAM gates counts neither the gates nor their loads (R5-24).
- No proof compares the old bank with the new one (R5-20), and capture-mode fault coverage is not measured.
- The ECO adds 3.57% of cell area, 0.43% under the bound, against 2.57% on release 1.2.
- Hold at the chip and the hand-off views' input hold were read on release 1.2 and not again on route 13 and ECO 08.
- The shift constraints find the scan flops by master name, and no check looks for a scan flop of another master.
- The extraction reads the trunk and H-tree of the clock at default width.
- Two mutant survivors are answered by argument, not by proof.
- Equivalence leaves scan capture and the order of flops in a chain to the shift simulation.
- The Liberty views leave out the crossing's `set_max_delay` bounds, and the LEF blocks every layer.
- A gated bank SRAM draws about 5 mW at the workload, against the specification's 3 mW estimate.
- The pipeline model allows at most three open groups.
- A reset pulsed during scan capture is timed in no mode.
- Release 1.1's Liberty views read the input ports' hold short at FF.
- The router's repair on extracted wires adds buffers that the hold rule then removes as spare.
- DRC judges part of the die and leaves 14 rules unjudged, and LVS traces metal and vias without a deck.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in [Tools](tools/README.rst). The checks also need `make`,
Python 3 with `tomllib`, `rumur` for the Murphi models and a C compiler, and `.ci/run` installs the packages that are
missing. `build/` is a link to a cache folder and is never committed.

The test command is `make ci`, which `.ci/run` calls. It builds every level at full size from an empty build folder,
from synthesis to the kit-update ECO and the hand-off views of both databases. The sign-off command's functional
checks, four-state and the protocol models run beside the build, and the checks of the routed and ECO layouts
(layout, hold rule, clocks, design figures, scan shift and equivalence) run side by side, each with its self-test.
Each check prints its time, and the last line counts passed checks, failures and listed misses. A check whose bare
name keys a row of `signoff/pending` counts as a listed miss and fails if it passes. On a clean clone of dae078c,
with an empty home folder, CI passed 20 checks in 33 minutes. The later commits change documents and records and,
in 970af1c, only the message of the tree script's SRAM gate check, whose rebuilt layouts are byte-identical.

| Target | Result |
|---|---|
| `make` (`make all`) | every level from synthesis to the hand-off views in `build/flow/views/` (frozen) and `build/eco/views/` (ECO): GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC for each mode and the pin order file |
| `make signoff` | `make all`, the project's checks of both layouts (`scripts/signoff.sh`), then `signoff run` on `signoff/awa.toml` and `signoff/awa_eco.toml`. `SIGNOFF_ARGS=--record` records the figures and `SIGNOFF_ARGS=--release` makes the release runs. |
| `make synth` | netlist, summary and post-synthesis paths in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `final`, `gds` | databases and DEF of each stage in `build/flow/` |
| `make check-layout`, `clock-report`, `clock-slew`, `design-figures` | the project's checks of the routed layout, each with a `-selftest` target |
| `make check-hold-rule`, `check-hold-rule-selftest`, `eco-hold-rule` | the setup-floor rule on every delay cell of both layouts, and the check's failure on a bad copy |
| `make delay-cell-report`, `eco-delay-cell-report`, `signoff-paths` | reports, not checks, of the delay cells and the worst setup paths at SS |
| `make power-breakdown`, `eco-power-breakdown`, `sram-gate-report` | reports, not checks: the sign-off power of each level by class, kind and unit (`POWER_DIR` names another sign-off folder), and each SRAM clock gate beside its pin with its enable's slack |
| `make scan-shift`, `four-state`, `equiv`, `coverage` | each with a self-test but coverage |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its failure on two bad copies |
| `make eco-trial` | the banned cells of the kit update in the routed design |
| `make eco`, `eco-check`, `eco-check-selftest`, `eco-equiv`, `eco-views` | the kit-update ECO in `build/eco/`, its checks, its equivalence and its hand-off views |
| `make model`, `model-old-rules` | the Murphi models, and their failure with the earlier replay rules |

## Documentation

The specification is in `doc/`: the plan and its derivations, the interface (ports, messages, registers and resets),
the units and their internal timing, the protocol models, the design review, the integration notes and the release
history. Run records are in `runs/`, with `runs/runs.csv` as the table of runs.
