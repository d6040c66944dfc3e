#!/usr/bin/env bash
# usage: scripts/checks_selftest.sh <proc|top> <clean database>
set -uo pipefail

level=$1
base=$2
cases=tests/cases/checks/cases.txt
out=build/checks/selftest/$level
limit=${CHECK_TIMEOUT:-900}

if [ ! -r "$base" ]; then
  echo "SELFTEST $level: cannot read the clean database $base"
  exit 1
fi
if [ ! -r "$cases" ]; then
  echo "SELFTEST $level: cannot read $cases"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
# The flow may rewrite its database while the cases run, so they all start from one copy.
cp "$base" "$out/clean.odb" || exit 1
base=$out/clean.odb

run_openroad() {
  timeout "$limit" openroad -exit -no_init -no_splash "$@"
}

# CLEAN RUNS
# An expected line must be absent here, so that each case shows a fault of its own.
for check in floorplan_check utilization; do
  DB=$base run_openroad scripts/$check.tcl > "$out/clean_$check.log" 2>&1
  status=$?
  if [ $status -gt 1 ]; then
    echo "SELFTEST $level: $check does not run on $base (status $status, see $out/clean_$check.log)"
    exit 1
  fi
done

# CASES
failed=0
count=0
declare -A built
while read -r name case_level input check environment expected; do
  case "$name" in ''|'#'*) continue ;; esac
  [ "$case_level" = "$level" ] || continue
  count=$((count + 1))
  database=$base
  if [ "$input" != "-" ]; then
    database=$out/${input%.tcl}.odb
    if [ -z "${built[$input]:-}" ]; then
      BASE=$base CASE=tests/cases/checks/$input OUT=$database \
        run_openroad scripts/selftest_case.tcl > "$out/${input%.tcl}_build.log" 2>&1
      if [ $? -ne 0 ] || [ ! -e "$database" ]; then
        echo "SELFTEST $name: FAILED, the bad input $input was not built (see $out/${input%.tcl}_build.log)"
        failed=$((failed + 1))
        continue
      fi
      built[$input]=1
    fi
  fi
  settings=()
  if [ "$environment" != "-" ]; then
    IFS=, read -r -a settings <<< "$environment"
  fi
  env DB="$database" "${settings[@]}" timeout "$limit" openroad -exit -no_init -no_splash \
    scripts/$check.tcl > "$out/$name.log" 2>&1
  status=$?
  case "$expected" in
    '^FAIL'*) wanted=1 ;;
    '^ERROR'*) wanted=2 ;;
    *) wanted=any ;;
  esac
  line=$(grep -E -m 1 -- "$expected" "$out/$name.log")
  if [ -z "$line" ]; then
    echo "SELFTEST $name: FAILED, no line matches '$expected' (status $status, see $out/$name.log)"
    failed=$((failed + 1))
  elif [ "$wanted" != any ] && [ "$status" != "$wanted" ]; then
    echo "SELFTEST $name: FAILED, status $status instead of $wanted (see $out/$name.log)"
    failed=$((failed + 1))
  elif [ "$wanted" = any ] && [ "$status" -gt 1 ]; then
    echo "SELFTEST $name: FAILED, the check did not run (status $status, see $out/$name.log)"
    failed=$((failed + 1))
  elif grep -E -q -- "$expected" "$out/clean_$check.log"; then
    echo "SELFTEST $name: FAILED, the clean database gives the same line"
    failed=$((failed + 1))
  else
    echo "SELFTEST $name: status $status as expected: $line"
  fi
done < "$cases"

# The damaged copies are large and only the logs are worth keeping.
[ -n "${CHECK_KEEP:-}" ] || rm -f "$out"/*.odb

if [ $count -eq 0 ]; then
  echo "SELFTEST $level: no cases found in $cases"
  exit 1
fi
if [ $failed -gt 0 ]; then
  echo "SELFTEST $level: $failed of $count cases FAILED"
  exit 1
fi
echo "SELFTEST $level: all $count cases rejected or accepted as expected"
