#!/bin/bash
set -u

handoff=${HANDOFF:?HANDOFF is not set}
out=${HANDOFF_READ_OUT:?HANDOFF_READ_OUT is not set}
flat=${HANDOFF_READ_FLAT:?HANDOFF_READ_FLAT is not set}
top=${HANDOFF_READ_TOP:-ldpc_decoder}
block=${HANDOFF_READ_BLOCK:-ldpc_processor}
hard=${HANDOFF_READ_HARD:-ldpc_decoder}
groups=${HANDOFF_READ_GROUPS:-'llr_* {llr_*} pay_* {pay_*} apb_* {apb_*} scan_* {scan_in* scan_out*} resets {rst_n presetn}'}
parts=${HANDOFF_READ_PARTS:-sdc flat block lef}
modes=${HANDOFF_READ_MODES:-func shift}
limit=${HANDOFF_READ_TIMEOUT:-3600}
script=$(dirname "$0")/handoff_read.tcl
export HANDOFF HANDOFF_READ_OUT HANDOFF_READ_FLAT HANDOFF_READ_TOP=$top HANDOFF_READ_BLOCK=$block \
  HANDOFF_READ_HARD=$hard HANDOFF_READ_GROUPS=$groups

mkdir -p "$out"
failed=0
checks=0

# FILES
# Every file that the chosen parts read must be there and not empty.
names=()
for part in $parts; do
  case $part in
    sdc) for mode in $modes; do names+=("${block}_$mode.sdc" "${top}_$mode.sdc" "$block.v" "$top.v" "${block}_SS.lib"); done ;;
    flat) names+=("$top.v" "$block.v" "$top.spef" "$block.spef")
          for mode in $modes; do names+=("${top}_$mode.sdc" "${block}_$mode.sdc"); done ;;
    block) names+=("$hard.v" "${hard}_SS.lib" "${hard}_TT.lib" "${hard}_FF.lib")
           for mode in $modes; do names+=("${hard}_$mode.sdc"); done ;;
    lef) names+=("$hard.v" "$hard.lef") ;;
    *) echo "FAIL handoff read: unknown part $part"; exit 2 ;;
  esac
done
for name in $(printf '%s\n' "${names[@]}" | sort -u); do
  checks=$((checks + 1))
  if [ -s "$handoff/$name" ]; then
    echo "PASS file $name"
  else
    echo "FAIL file $name: missing or empty in $handoff"
    failed=$((failed + 1))
  fi
done
for mode in $modes; do
  case " $parts " in *" flat "*|*" block "*)
    checks=$((checks + 1))
    if [ -s "$flat/flat_timing_$mode.txt" ]; then
      echo "PASS file flat_timing_$mode.txt"
    else
      echo "FAIL file flat_timing_$mode.txt: missing or empty in $flat"
      failed=$((failed + 1))
    fi ;;
  esac
done

# SESSIONS
# A session that stops before its last line, or ends with another status
# than its checks give, counts as a failed check.
session() {
  local name=$1 tool=$2
  shift 2
  local log=$out/$name.log
  env "$@" HANDOFF_READ_PART=${name%%_*} timeout "$limit" $tool "$script" < /dev/null > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|ERROR|NOTE) ' "$log"
  local count wrong
  count=$(grep -c -E '^(PASS|FAIL|ERROR) ' "$log")
  wrong=$(grep -c -E '^(FAIL|ERROR) ' "$log")
  checks=$((checks + count))
  failed=$((failed + wrong))
  if ! grep -q -E "^END handoff read ${name%%_*}: $count checks" "$log" || [ "$status" -ne $((wrong > 0)) ]; then
    echo "FAIL session $name: ended with status $status, see $log"
    checks=$((checks + 1))
    failed=$((failed + 1))
  fi
}

sta_tool="sta -no_splash -exit"
openroad_tool="openroad -no_splash -no_init -exit"
for part in $parts; do
  case $part in
    sdc)
      for mode in $modes; do
        for level in $(printf "%s\n" "$block" "$top" | sort -u); do
          session "sdc_${level}_$mode" "$sta_tool" HANDOFF_READ_SDC=${level}_$mode.sdc
        done
      done ;;
    flat)
      for mode in $modes; do
        session "flat_$mode" "$sta_tool" HANDOFF_READ_MODE=$mode
      done ;;
    block)
      for mode in $modes; do
        session "block_$mode" "$sta_tool" HANDOFF_READ_MODE=$mode
      done ;;
    lef)
      session lef "$openroad_tool" ;;
  esac
done

if [ $failed -gt 0 ]; then
  echo "FAIL handoff read: $failed of $checks checks failed, logs in $out"
  exit 1
fi
echo "PASS handoff read: $checks checks, logs in $out"
