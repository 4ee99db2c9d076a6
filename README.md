# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front ends
and the write-buffer back end. It locks every 4 KiB granule of an atomic write group in a 16-bank lock table, grants
the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of the two
ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22 SRAM
macros, about 83,000 cells and seven lookup lanes per port.

![Layout](doc/images/layout.png)

Layout of run route-15 at commit ca6fe72 (`make doc/images/layout.png`), with the SRAM macros in blue, the cells in
grey and the clock tree of `clk` in red down to the sub-taps and in yellow below them, where the SRAM clock gates
stand. The routed picture of the same run is [doc/images/final.png](doc/images/final.png)
(`make doc/images/final.png`). Both were drawn from the build of signoff 13.

## Status

Release 1.2 (commit 99bdae0) is the released design. Main carries the changes that follow it (see the
specification's section Changes after the freeze): a clock gate in front of each SRAM clock pin, the bank's register
enables and the clock tree that serves them, which cut the power at the workload by a third, and the mended lane
issue, which removes a livelock of overlapping lane-fitting groups, keeps the 8-cycle grant bound behind retries of
the same port and lets large groups follow one another in the lanes (bench-02). Since ca6fe72 the next queue group
waits for the current group's GRANT after any failure of it, and a next group older than the current group takes
its stamp, which removes a livelock of large groups of both ports behind an older next group (bench-03). These are
RTL changes of the frozen design, so the frozen layout was built again (route 15) and the kit-update ECO run on it
(ECO 10). The figures below come from signoff 13: `make all` on a clean checkout of ca6fe72, then `signoff run
--record` on each level, after the checkout was brought to 5790a57, which changes only documents and the ECO area
goal. Both levels give SIGNOFF PASS, and their figures are the new record. The release run of release 1.3 is still
to come.

| Target | Specification | Frozen design (`awa`) | ECO (`awa_eco`) | Run |
|---|---|---|---|---|
| Power at the workload | no limit; release 1.3 aims at 15% below release 1.2 (185.1 / 185.8 mW) | 144.6 mW (release 1.2: 217.8) | 145.3 mW (release 1.2: 218.6) | signoff-13 |
| Cells | about 80,000 at synthesis, at most 160,000 after layout | 83,409 at synthesis, 96,428 (14,282.0 um2) after layout | 99,242 (14,630.9 um2) | route-15, eco-10 |
| Setup at SS | no violation | +59.0 ps (route 14: +46.9) | +38.8 ps (ECO 09: +34.1) with the kit update's wires | signoff-13 |
| Hold at FF | no violation | +5.00 ps (+22.5 ps at SS; route 14: +6.59) | +2.49 ps (ECO 09: +5.41) | signoff-13 |
| Delay cells under the setup floor | none under 60 ps of setup at SS | 0 of 1,083 | 0 of 1,545 | signoff-13 |
| Clock skew | 60 ps at each corner | 52.6 / 42.3 / 35.6 ps at SS / TT / FF | same tree, 54.0 ps at SS with the kit update | signoff-13 |
| Insertion delay | 380 ps at SS | 364.6 ps | 371.8 ps with the kit update | signoff-13 |
| Clock slew | 60 ps | 47.8 ps worst at SS in both modes, macro clock pins 35.4 ps | same tree | signoff-13 |
| SLVT share | at most 35%, no SLVT clock cell | 11.4%, flops, clock buffers and clock gates all LVT | frozen only | signoff-13 |
| Utilization | 62% at the start | 71.4% with macros (72.0% with the taps, as sign-off counts it) | frozen only | signoff-13 |
| Static IR drop | 3% per rail | 1.37% | 1.38% | signoff-13 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items) | clean (DRC 3 of 3, LVS 7 of 7 items) | signoff-13 |
| Lock rate per lane | at least 1.0 | 1.0 | same | signoff-13 |
| Grant latency | at most 8 cycles | 7 | same | signoff-13 |
| Sustained rate | no lower than release 1.2 (2.726) | 2.734 | same | signoff-13 |
| Clock-domain crossings | synchronized or qualified | pass, 10 of 10 items | same RTL | signoff-13 |
| Coverage | 90% of lines and branches | 100% of 1,255 lines, 487 of 488 branches (99.8%) | same RTL | signoff-13 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | same RTL | signoff-13 |
| Scan shift | pass | 16 chains, pass | frozen only | ci-23 |
| Four-state outputs after reset | none unknown | none | frozen only | signoff-13, ci-23 |
| Equivalence | equal | synthesized netlist equal to the RTL, routed netlist equal to the synthesized one | equal to the synthesized netlist | signoff-13, ci-23 |
| Banned instances left | none | not applicable | 0 | eco-10, signoff-13 |
| Cell area added by the ECO | at most 4% | not applicable | 348.9 um2, 2.44% | eco-10, signoff-13 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | signoff-13 |

The record runs wrote 19 figures of the frozen level and 20 of the ECO level to `runs/signoff.csv`. Against
route 14 the wire length fell by 3.6% and the power by 0.1%, with 1,017 fewer cells at synthesis. The worst setup path
at SS of the frozen level (+59.0 ps) runs from port B's wait index through the index compare into a pool entry's
hold; that of the ECO level (+38.8 ps) lies in port A's release issue, from a returned drain to the drain count. The
worst hold path at FF of both levels is an input of port B's command register (+5.00 ps, and +2.49 ps on the ECO).
The coverage check's one branch not reached is the choice, in a full pool with no contended entry, of any entry not
in flight to give its place. The project's checks were not run as a set on the build of signoff 13: its clock,
hold-rule and design-figure checks were run by hand on it and passed, and the whole set passed in CI (ci-23).
`signoff/pending` is empty. Release 1.2's figures, the changes of each release and the open items in full are in
[Release history](doc/releases.rst). The items still open are:

- Four mutant survivors lie in the lane issue: bit 31 of the held group's last granule, port A's hold
  of pool entry 4 behind a batch in flight, port B's count of a PENDING result on one lane, and bit 23 of port B's
  held group's first granule as it starts again (new with ca6fe72). The testbench is locked and reaches none of them,
  and no bench of the project's own answers them yet. The constant of port B's ABORT clear in the slot table and the
  bank's initialization term of a release (the two older survivors) are answered by argument, not by proof.
- Progress of pool groups of both ports that meet each other's pending writes rests on the random tests and on burst
  runs of a scratch bench (bench-02, bench-03). The next group's hold after a failure and its stamp are reached by the
  replay test's `next_group_case` and by the scratch bench's mixed bursts, not by the pipeline model.
- The ECO level's hold at FF is +2.49 ps, on an input of port B's command register, below the 4 to 6 ps that flat
  timing at a chip can take from a block's hold; hold at the chip was not read on route 15.
- Synthesis gives 83,409 cells, 4.3% over the planned 80,000, after the lane issue changes.
- The static IR drop on VDD rose from 1.08% (route 14) to 1.37%, worst at a clock branch buffer; not traced.
- Release 1.0's clock insertion is 27 ps over the specification, which a chip still using it must allow for.
- With the kit update, route 15's tree keeps 8.2 ps under the 380 ps bound. Its stage delays were not read against
  the budgets, over five of which route 13 ran by up to 2.6 ps (design review R5-29).
- The sub-tap split gives the first sub-tap 8 branches and the next the rest (R5-26), and the tree script's check of
  the SRAM gates counts neither the gates nor their loads (R5-24).
- No proof compares the old bank with the new one (R5-20), and capture-mode fault coverage is not measured.
- The ECO's area recovery pass changed 5,659 cells of route 15 (41.7 um2 given back) but none of route 14; the
  difference was not traced.
- Hold at the chip and the hand-off views' input hold were read on release 1.2 and not again on routes 13 to 15 and
  their ECOs.
- The shift constraints find the scan flops by master name, and no check looks for a scan flop of another master.
- The extraction reads the trunk and H-tree of the clock at default width.
- Equivalence leaves scan capture and the order of flops in a chain to the shift simulation.
- The Liberty views leave out the crossing's `set_max_delay` bounds, and the LEF blocks every layer.
- A gated bank SRAM draws about 5 mW at the workload, against the specification's 3 mW estimate.
- The pipeline model allows at most three open groups and one pool group per port.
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
checks, four-state, the protocol models and the directed bench of a lane-fitting OPEN's hold rules (with its self-test
on two faults of the lane issue) run beside the build, and the checks of the routed and ECO layouts (layout, hold
rule, clocks, design figures, scan shift and equivalence) run side by side, each with its self-test. Each check prints
its time, and the last line counts passed checks, failures and listed misses. A check whose bare name keys a row of
`signoff/pending` counts as a listed miss and fails if it passes. On a clean clone of fe3deda, with an empty home
folder, CI passed 21 checks with none failed or listed in 56 minutes (run ci-25), and its frozen layout has the cells
and cell area of signoff 13 (96,428 cells and 14,282.0 um2), with the same area added by the ECO (348.9 um2, 2.44%).
The OPEN hold bench passed on the RTL, and its self-test saw it fail on each of its two faults. Runs ci-23 and ci-24
(20 checks, before the open-hold bench) gave the same layouts. Of the later commits, a0a73fd folds the bench's three
waits into one with the same checks and limits; `make open-hold open-hold-selftest` passed on it by hand with the same
cycles, and CI was not run again. The others change only records.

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
| `make scan-shift`, `four-state`, `open-hold`, `equiv`, `coverage` | each with a self-test but coverage; `open-hold` is the directed bench of [Verification](verify/README.rst), section OPEN hold bench |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its failure on two bad copies |
| `make eco-trial` | the banned cells of the kit update in the routed design |
| `make eco`, `eco-check`, `eco-check-selftest`, `eco-equiv`, `eco-views` | the kit-update ECO in `build/eco/`, its checks, its equivalence and its hand-off views |
| `make model`, `model-old-rules` | the Murphi models, and their failure with the earlier replay rules |

## Documentation

The specification is in `doc/`: the plan and its derivations, the interface (ports, messages, registers and resets),
the units and their internal timing, the protocol models, the design review, the integration notes and the release
history. Run records are in `runs/`, with `runs/runs.csv` as the table of runs.
