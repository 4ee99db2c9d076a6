# The check function of CI and of make signoff. Source it with $log set to the folder for the logs.
# Each check writes NAME.log, NAME.result (pass, fail or miss) and NAME.summary under $log.

# A check named by a row "NAME" (a key without a colon) of signoff/pending is a listed miss: its failure is counted apart, and a
# pass fails, so that the row is removed.
check() {
  name=$1
  shift
  row=$(grep -E "^$name[[:space:]]" signoff/pending || true)
  start=$(date +%s)
  if "$@" > "$log/$name.log" 2>&1; then
    status=0
  else
    status=1
  fi
  seconds=$(( $(date +%s) - start ))
  {
    if [ $status -eq 0 ] && [ -n "$row" ]; then
      echo fail > "$log/$name.result"
      echo "FAIL $name ($seconds s): passes, but signoff/pending lists it as a miss"
    elif [ $status -eq 0 ]; then
      echo pass > "$log/$name.result"
      echo "pass $name ($seconds s): $*"
    elif [ -n "$row" ]; then
      echo miss > "$log/$name.result"
      echo "MISS $name ($seconds s), listed: ${row#$name}"
    else
      echo fail > "$log/$name.result"
      echo "FAIL $name ($seconds s): $*"
      tail -25 "$log/$name.log"
    fi
    grep -E '^(PASS|FAIL|OPEN|MISS|SIGNOFF|figures:|selftest)' "$log/$name.log" | head -60
  } > "$log/$name.summary"
  cat "$log/$name.summary"
}

# counts the results under $log, names the expected checks that did not run, and fails on any failure
tally() {
  passed=$(grep -lx pass "$log"/*.result 2>/dev/null | wc -l)
  listed=$(grep -lx miss "$log"/*.result 2>/dev/null | wc -l)
  failures=$(grep -lx fail "$log"/*.result 2>/dev/null | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')
  failed=$(grep -lx fail "$log"/*.result 2>/dev/null | wc -l)
  for name in "$@"; do
    if [ ! -f "$log/$name.result" ]; then
      failed=$((failed + 1))
      failures="$failures$name(not run) "
    fi
  done
  if [ "$failed" -gt 0 ]; then
    echo "failed: $failures"
  fi
  echo "$passed passed, $failed failed, $listed listed misses"
  [ "$failed" -eq 0 ]
}
