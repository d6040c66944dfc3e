#!/usr/bin/env bash
set -u
binary=$1
logs=$2
period=$3
shift 3
mkdir -p "$logs"

failed=0
total=0
for test in "$@"; do
  log=$logs/$test.log
  start=$(date +%s%N)
  timeout 120 "$binary" +test="$test" +period_ns="$period" > "$log" 2>&1
  code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-15s %-4s %3d.%03d s\n' "$test" "$result" $(( milliseconds / 1000 )) $(( milliseconds % 1000 ))
  grep '^FIGURE' "$log"
  [ "$result" = pass ] || grep -m 5 'BENCH FAIL\|%Error\|Assertion' "$log"
done
printf 'total           %3d.%03d s\n' $(( total / 1000 )) $(( total % 1000 ))
exit $failed
