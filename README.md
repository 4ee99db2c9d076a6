# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front ends
and the write-buffer back end. It locks every 4 KiB granule of an atomic write group in a 16-bank lock table, grants
the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of the two
ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22 SRAM
macros, about 83,000 cells and seven lookup lanes per port.

![Layout](doc/images/layout.png)

Layout of run route-16 at commit fcf0cbd (`make doc/images/layout.png`), with the SRAM macros in blue, the cells in
grey and the clock tree of `clk` in red down to the sub-taps and in yellow below them, where the SRAM clock gates
stand. The routed picture of the same run is [doc/images/final.png](doc/images/final.png)
(`make doc/images/final.png`). Both were drawn from the build of signoff 14.

## Status

Release 1.2 (commit 99bdae0) is the released design. Main carries the changes that follow it (see the specification's
section Changes after the freeze): a clock gate in front of each SRAM clock pin, the bank's register enables and the
clock tree that serves them, which cut the power at the workload by a third, and the mended lane issue, which removes
a livelock of overlapping lane-fitting groups, keeps the 8-cycle grant bound behind retries of the same port and lets
large groups follow one another in the lanes (bench-02). Since ca6fe72 the next queue group waits for the current
group's GRANT after any failure of it, and a next group older than the current group takes its stamp (bench-03). Since
4d782fd the index of the current group's failed granule stays held against lane-fitting groups of its port until that
granule commits, through the cycles in which its retry falls due (bench-04). These are RTL changes of the frozen
design, so the frozen layout was built again (route 16), with a clock slew repair stage on the routed layout
(fcf0cbd), and the kit-update ECO run on it (ECO 11). The figures below come from signoff 14: `make all` at commit
fcf0cbd, then `make signoff SIGNOFF_ARGS=--record` (the project's checks of both layouts, then `signoff run --record`
on each level) at 6fdce19, which adds only the ECO area goal. Both levels give SIGNOFF PASS, and their figures are the
new record. The release run of release 1.3 is still to come.

| Target | Specification | Frozen design (`awa`) | ECO (`awa_eco`) | Run |
|---|---|---|---|---|
| Power at the workload | no limit; release 1.3 aims at 15% below release 1.2 (185.1 / 185.8 mW) | 144.7 mW (release 1.2: 217.8) | 145.5 mW (release 1.2: 218.6) | signoff-14 |
| Cells | about 80,000 at synthesis, at most 160,000 after layout | 83,450 at synthesis, 96,715 (14,322.7 um2) after layout | 99,838 (14,706.9 um2) | route-16, eco-11 |
| Setup at SS | no violation | +67.9 ps (route 15: +59.0) | +40.5 ps (ECO 10: +38.8) with the kit update's wires | signoff-14 |
| Hold at FF | no violation | +4.82 ps (+27.4 ps at SS; route 15: +5.00) | +5.00 ps (ECO 10: +2.49) | signoff-14 |
| Delay cells under the setup floor | none under 60 ps of setup at SS | 0 of 1,205 | 0 of 1,741 | signoff-14 |
| Clock skew | 60 ps at each corner | 56.8 / 43.9 / 37.3 ps at SS / TT / FF | same tree, 57.5 ps at SS with the kit update | signoff-14 |
| Insertion delay | 380 ps at SS | 370.1 ps | 376.6 ps with the kit update | signoff-14 |
| Clock slew | 60 ps | 46.4 ps worst at SS in both modes, after the clock slew repair (64.3 ps before it), macro clock pins 35.9 ps | same tree | route-16, signoff-14 |
| SLVT share | at most 35%, no SLVT clock cell | 9.1%, flops, clock buffers and clock gates all LVT | frozen only | signoff-14 |
| Utilization | 62% at the start | 71.5% with macros (72.1% with the taps, as sign-off counts it) | frozen only | signoff-14 |
| Static IR drop | 3% per rail | 1.08% | 1.08% | signoff-14 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items) | clean (DRC 3 of 3, LVS 7 of 7 items) | signoff-14 |
| Lock rate per lane | at least 1.0 | 1.0 | same | signoff-14 |
| Grant latency | at most 8 cycles | 7 | same | signoff-14 |
| Sustained rate | no lower than release 1.2 (2.726) | 2.734 | same | signoff-14 |
| Clock-domain crossings | synchronized or qualified | pass, 10 of 10 items | same RTL | signoff-14 |
| Coverage | 90% of lines and branches | 100% of 1,255 lines, 487 of 488 branches (99.8%) | same RTL | signoff-14 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | same RTL | signoff-14 |
| Scan shift | pass | 16 chains, pass | frozen only | signoff-14 |
| Four-state outputs after reset | none unknown | none | frozen only | signoff-14 |
| Equivalence | equal | synthesized netlist equal to the RTL, routed netlist equal to the synthesized one | equal to the synthesized netlist | signoff-14 |
| Banned instances left | none | not applicable | 0 | eco-11, signoff-14 |
| Cell area added by the ECO | at most 4% | not applicable | 384.2 um2, 2.68% | eco-11, signoff-14 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | signoff-14 |

The record runs wrote 19 figures of the frozen level and 20 of the ECO level to `runs/signoff.csv`. Against route 15
the wire length rose by 0.4% and the power by 0.1%, with 41 more cells at synthesis. The worst setup path at SS of the
frozen level (+67.9 ps) lies in port A's release issue, from a returned drain to the drain count; the path from port
B's wait index through the index compare into a pool entry's hold, route 15's worst, is no longer the worst. That of
the ECO level (+40.5 ps) runs from port B's conflict event register to its conflict counter in the register block. The
worst hold path at FF of the frozen level is a scan input in port A's release issue (+4.82 ps), and that of the ECO
level an input of port A's command register from `pa_cmd_data` (+5.00 ps). The coverage check's one branch not reached
is the choice, in a full pool with no contended entry, of any entry not in flight to give its place. `make signoff`
ran the project's checks of both layouts on the build of signoff 14 and all passed; every self-test of CI, the
floorplan check and the protocol models were then run on it by hand (see Building and testing). `signoff/pending` is
empty. Release 1.2's figures, the changes of each release and the open items in full are in [Release
history](doc/releases.rst). The items still open are:

- Four mutant survivors lie in the lane issue: bit 31 of the held group's last granule, port A's hold
  of pool entry 4 behind a batch in flight, port B's count of a PENDING result on one lane, and bit 23 of port B's
  held group's first granule as it starts again (new with ca6fe72). The testbench is locked and reaches none of them,
  and no bench of the project's own answers them yet. The constant of port B's ABORT clear in the slot table and the
  bank's initialization term of a release (the two older survivors) are answered by argument, not by proof.
- Progress of pool groups of both ports that meet each other's pending writes rests on the random tests and on burst
  runs of a scratch bench (bench-02, bench-03). The next group's hold after a failure and its stamp are reached by the
  replay test's `next_group_case` and by the scratch bench's mixed bursts, not by the pipeline model.
- The hold at FF is +4.82 ps on the frozen level and +5.00 ps on the ECO level, at or below the 4 to 6 ps that
  flat timing at a chip can take from a block's hold; hold at the chip was not read on route 16. The clock slew
  repair took the router's hold at FF from 8.5 to 5.9 ps; the path was not traced.
- Synthesis gives 83,450 cells, 4.3% over the planned 80,000, after the lane issue changes.
- The retry-hold bench does not reach the one-cycle block of pool entries after a failure whose retry is due at once
  (`wait_fresh`): a copy of the RTL without that term passes every point. The block after a single-granule retry
  issues is now redundant with the hold and was left, since taking it out would change when pool entries issue.
- Release 1.0's clock insertion is 27 ps over the specification, which a chip still using it must allow for.
- With the kit update, route 16's tree keeps 3.4 ps under the 380 ps bound, less than the 7 ps that the clock budget
  keeps for sign-off's own timing, and its skew at SS 2.5 ps under 60 ps. Its stage delays were not read against the
  budgets, over five of which route 13 ran by up to 2.6 ps (design review R5-29). The tree stage groups a branch's
  loads by count and span alone; the clock slew repair stage mends what that leaves over 56 ps once routed.
- The sub-tap split gives the first sub-tap 8 branches and the next the rest (R5-26), and the tree script's check of
  the SRAM gates counts neither the gates nor their loads (R5-24).
- No proof compares the old bank with the new one (R5-20), and capture-mode fault coverage is not measured.
- The ECO's area recovery pass changed 5,480 cells of route 16 (32.4 um2 given back) but none of route 14, and
  setup at SS after the replacements read -200.7 ps on route 16 against -91.0 ps on route 15; neither difference was
  traced.
- Hold at the chip and the hand-off views' input hold were read on release 1.2 and not again on routes 13 to 16 and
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
checks, four-state, the protocol models and the two directed benches of the lane issue's hold rules (OPEN hold and
retry hold, each with its self-test on faults of the lane issue) run beside the build, and the checks of the routed
and ECO layouts (layout, hold rule, clocks, design figures, scan shift and equivalence) run side by side, each with
its self-test. Each check prints its time, and the last line counts passed checks, failures and listed misses. A check
whose bare name keys a row of `signoff/pending` counts as a listed miss and fails if it passes. On the build of
signoff 14 (`make all` in a build folder emptied at the start of this work, then the clock slew repair stage, the
final stage, the ECO and the views again from it), `make signoff` ran the project's checks of both layouts and both
sign-off runs, and every self-test of CI, the floorplan check and the protocol models were then run by hand on it; all
passed. The function check ran alone on 4d782fd before the layout (bench, coverage and mutants passed). CI was not run
as a whole on these commits, and the sign-off command's early check on the placed layout was not run on route 16. The
last whole CI run (ci-25, 21 checks, 56 minutes) was on fe3deda, before this work.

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
| `make scan-shift`, `four-state`, `open-hold`, `retry-hold`, `equiv`, `coverage` | each with a self-test but coverage; `open-hold` and `retry-hold` are the directed benches of [Verification](verify/README.rst), sections OPEN hold bench and Retry hold bench |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its failure on two bad copies |
| `make eco-trial` | the banned cells of the kit update in the routed design |
| `make eco`, `eco-check`, `eco-check-selftest`, `eco-equiv`, `eco-views` | the kit-update ECO in `build/eco/`, its checks, its equivalence and its hand-off views |
| `make model`, `model-old-rules` | the Murphi models, and their failure with the earlier replay rules |

## Documentation

The specification is in `doc/`: the plan and its derivations, the interface (ports, messages, registers and resets),
the units and their internal timing, the protocol models, the design review, the integration notes and the release
history. Run records are in `runs/`, with `runs/runs.csv` as the table of runs.
