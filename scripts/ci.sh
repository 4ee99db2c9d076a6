#!/usr/bin/env bash
# each check runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"

source scripts/checks.sh

# function, beside synthesis and layout
(
  check function signoff run signoff/awa.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-function
  check four-state make four-state four-state-selftest
  check models make -j 2 model model-old-rules MODEL_THREADS=2
  check open-hold make open-hold open-hold-selftest
  check retry-hold make retry-hold retry-hold-selftest
) &

# synthesis, placement, clock tree and routing
check synthesis make synth
check placement make place picture
check early signoff run signoff/awa.toml --early build/flow/3_place.def --out build/signoff/ci-early &
check floorplan make check-floorplan check-floorplan-selftest
check layout make final gds

# checks of the routed layout, side by side
if [ "$(cat "$log/layout.result")" = pass ]; then
  check layout-check make check-layout check-layout-selftest &
  check hold-rule make check-hold-rule check-hold-rule-selftest &
  check clocks make -k clock-report clock-slew &
  check clock-selftests make clock-report-selftest clock-slew-selftest &
  check design-figures make design-figures &
  check design-figures-selftest make design-figures-selftest &
  check scan-shift make scan-shift scan-shift-selftest &
  check equivalence make equiv equiv-selftest &
  (
    check eco make eco eco-check eco-check-selftest
    check eco-hold-rule make eco-hold-rule
    check eco-equivalence make eco-equiv
    check views make views eco-views
  ) &
fi
wait

expected="function four-state models open-hold retry-hold synthesis placement early floorplan layout layout-check hold-rule clocks clock-selftests design-figures design-figures-selftest scan-shift equivalence eco eco-hold-rule eco-equivalence views"
tally $expected
