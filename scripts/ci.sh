#!/usr/bin/env bash
# each check runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

check() {
  name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
    tail -25 "$log/$name.log"
  fi
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures:)' "$log/$name.log" | head -40
}

check function signoff run signoff/awa.toml --only lock,design,bench,mutants --out build/signoff/ci-function
check synthesis make synth
check placement make place picture
check early signoff run signoff/awa.toml --early build/flow/3_place.def --out build/signoff/ci-early
check floorplan make check-floorplan
check floorplan-selftest make check-floorplan-selftest

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
