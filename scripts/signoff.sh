#!/usr/bin/env bash
# The project's checks of the frozen and the ECO layout, then the sign-off command on each level.
# Arguments go to the sign-off command (--record writes each run's figures to runs/signoff.csv).
# make signoff builds every stage and view first.
set -u
cd "$(dirname "$0")/.."

log=build/signoff-checks
rm -rf "$log"
mkdir -p "$log"

source scripts/checks.sh

# side by side in two rounds of about 15 threads each
# the frozen layout
check layout-check make check-layout &
check hold-rule make check-hold-rule &
check clocks make -k clock-report clock-slew &
check equivalence make equiv &
wait
check design-figures make design-figures &
check scan-shift make scan-shift &
check four-state make four-state &
check open-hold make open-hold &
check retry-hold make retry-hold &
# the ECO layout: banned cells, macros, pins and area, and the routed netlist against the RTL
check eco make eco-check &
check eco-hold-rule make eco-hold-rule &
check eco-equivalence make eco-equiv &
wait

checks=0
tally layout-check hold-rule clocks design-figures scan-shift four-state open-hold retry-hold equivalence eco eco-hold-rule eco-equivalence || checks=1

# the sign-off command, one level at a time
verdicts=0
for level in awa awa_eco; do
  signoff run signoff/$level.toml "$@" 2>&1 | tee "$log/signoff_$level.log"
  status=${PIPESTATUS[0]}
  echo "$level: $(tail -n 1 "$log/signoff_$level.log")" >> "$log/verdicts.txt"
  [ "$status" -eq 0 ] || verdicts=1
done

echo "verdicts:"
cat "$log/verdicts.txt"
if [ $checks -ne 0 ]; then
  echo "the project's checks failed: see above"
fi
[ $checks -eq 0 ] && [ $verdicts -eq 0 ]
