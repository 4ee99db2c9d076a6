# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front ends
and the write-buffer back end. It locks every 4 KiB granule of an atomic write group in a 16-bank lock table, grants
the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of the two
ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22 SRAM
macros, about 80,000 cells and seven lookup lanes per port.

![Layout](doc/images/layout.png)

Layout of run route-12 at commit b07d788 (`make doc/images/layout.png`), with the SRAM macros in blue, the cells in
grey and the clock tree of `clk` in red down to the sub-taps and in yellow below them. The routed picture of the same
run is [doc/images/final.png](doc/images/final.png) (`make doc/images/final.png`).

## Status

Release 1.2 (commit 99bdae0) is the released design, with the frozen database of route 12 and the ECO database of
ECO 07. The figures below were recorded by signoff 09, the record run of commit 2166ed9, and matched by signoff 10,
the release run of 99bdae0. Each run started from an empty build folder.

| Target | Specification | Frozen design (`awa`) | ECO (`awa_eco`) | Run |
|---|---|---|---|---|
| Cells | about 80,000 at synthesis, at most 160,000 after layout | 80,134 at synthesis, 93,849 (13,779.4 um2) after layout | frozen only | signoff-09, route-12 |
| Setup at SS | no violation | +69.1 ps | +33.6 ps with the kit update's wires | signoff-09, signoff-eco-07 |
| Hold at FF | no violation | +8.06 ps (+28.6 ps at SS) | +6.50 ps | signoff-09, signoff-eco-07 |
| Delay cells under the setup floor | none under 60 ps of setup at SS | 0 of 1,087 (77.4 um2) | 0 of 1,629 (123.9 um2) | route-12, eco-07, signoff-09 |
| Clock skew | 60 ps at each corner | 43.1 / 32.3 / 27.4 ps at SS / TT / FF | same tree, 43.9 ps at SS with the kit update | signoff-09 |
| Insertion delay | 380 ps at SS | 356.0 ps | 363.0 ps with the kit update | signoff-09 |
| Clock slew | 60 ps | 52.5 ps worst at SS | same tree | signoff-09 |
| SLVT share | at most 35%, no SLVT clock cell | 11.4%, clock cells all LVT | frozen only | signoff-09 |
| Utilization | 62% at the start | 70.0% with macros | frozen only | signoff-09 |
| Static IR drop | 3% per rail | 1.86% | 1.86% | signoff-09, signoff-eco-07 |
| Power at the workload | no limit | 217.8 mW | 218.6 mW | signoff-10, signoff-eco-08 |
| DRC, LVS | clean | clean | clean | signoff-09, signoff-eco-07 |
| Lock rate per lane | at least 1.0 | 1.0 | same | signoff-09 |
| Grant latency | at most 8 cycles | 7 | same | signoff-09 |
| Clock-domain crossings | synchronized or qualified | pass, 671 crossings | same RTL | signoff-09 |
| Coverage | 90% of lines and branches | 100% | same RTL | signoff-09 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | same RTL | signoff-09 |
| Scan shift | pass | 16 chains, pass | frozen only | signoff-09 |
| Four-state outputs after reset | none unknown | none | frozen only | signoff-09 |
| Equivalence | equal | synthesized netlist equal to the RTL, routed netlist equal to the synthesized one | equal to the synthesized netlist | signoff-09 |
| Banned instances left | none | not applicable | 0 of 35,868 | eco-07, signoff-09 |
| Cell area added by the ECO | at most 4% | not applicable | 354.3 um2, 2.57% | eco-07, signoff-eco-07 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | signoff-10, signoff-eco-08 |

Release 1.2 meets every target in the table at both levels, and `signoff/pending` is empty. The project's checks
passed 10 of 10 with none listed in both runs. Release 1.2 closes the delay cells that release 1.1 left on
setup-critical paths (hold-01), and release 1.1 (b01278b) closed the insertion delay missed by release 1.0 (2c9b215).
The detailed tables, the changes of each release and the open items in full are in
[Release history](doc/releases.rst). The items still open are:

- Release 1.0's clock insertion is 27 ps over the specification, which a chip still using it must allow for.
- The shift constraints find the scan flops by master name, and no check looks for a scan flop of another master.
- The extraction reads the trunk and H-tree of the clock at default width.
- Two mutant survivors are answered by argument, not by proof.
- Equivalence leaves scan capture and the order of flops in a chain to the shift simulation.
- The Liberty views leave out the crossing's `set_max_delay` bounds, and the LEF blocks every layer.
- A bank SRAM draws about three times the specification's estimate at the workload.
- The pipeline model allows at most three open groups.
- A reset pulsed during scan capture is timed in no mode.
- Release 1.1's Liberty views read the input ports' hold short at FF.
- The router's repair on extracted wires adds buffers that the hold rule then removes as spare.
- The hold time of the SRAM pins sets the worst setup path, which ends behind a delay cell.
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
name keys a row of `signoff/pending` counts as a listed miss and fails if it passes. On a clean clone of 8395c8f
(release 1.2 with documents added), CI passed 20 checks in 25 minutes.

| Target | Result |
|---|---|
| `make` (`make all`) | every level from synthesis to the hand-off views in `build/flow/views/` (frozen) and `build/eco/views/` (ECO): GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC for each mode and the pin order file |
| `make signoff` | `make all`, the project's checks of both layouts (`scripts/signoff.sh`), then `signoff run` on `signoff/awa.toml` and `signoff/awa_eco.toml`. `SIGNOFF_ARGS=--record` records the figures and `SIGNOFF_ARGS=--release` makes the release runs. |
| `make synth` | netlist, summary and post-synthesis paths in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `final`, `gds` | databases and DEF of each stage in `build/flow/` |
| `make check-layout`, `clock-report`, `clock-slew`, `design-figures` | the project's checks of the routed layout, each with a `-selftest` target |
| `make check-hold-rule`, `check-hold-rule-selftest`, `eco-hold-rule` | the setup-floor rule on every delay cell of both layouts, and the check's failure on a bad copy |
| `make delay-cell-report`, `eco-delay-cell-report`, `signoff-paths` | reports, not checks, of the delay cells and the worst setup paths at SS |
| `make scan-shift`, `four-state`, `equiv`, `coverage` | each with a self-test but coverage |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its failure on two bad copies |
| `make eco-trial` | the banned cells of the kit update in the routed design |
| `make eco`, `eco-check`, `eco-check-selftest`, `eco-equiv`, `eco-views` | the kit-update ECO in `build/eco/`, its checks, its equivalence and its hand-off views |
| `make model`, `model-old-rules` | the Murphi models, and their failure with the earlier replay rules |

## Documentation

The specification is in `doc/`: the plan and its derivations, the interface (ports, messages, registers and resets),
the units and their internal timing, the protocol models, the design review, the integration notes and the release
history. Run records are in `runs/`, with `runs/runs.csv` as the table of runs.
