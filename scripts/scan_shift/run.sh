#!/usr/bin/env bash
set -uo pipefail

here=$(dirname "$0")
out=${SCAN_OUT:-}
top=${SCAN_TOP:-}
limit=${SCAN_TIMEOUT:-900}
threads=${THREADS:-4}
kit_lib=${KIT_LIB:-build/kit/lib}

fail() {
  echo "ERROR scan shift: $*"
  exit 2
}

[ -n "$out" ] || fail "SCAN_OUT is not set"
[ -n "$top" ] || fail "SCAN_TOP is not set"
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -r "${SCAN_CHAINS:-}" ] || fail "cannot read the chain file '${SCAN_CHAINS:-}' (are the chains stitched?)"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.log "$out"/netlist*.v "$out"/result.txt

# NETLISTS
# The level's netlist comes from its database unless one is given, and a
# hardened block's always from its own database.
write_netlist() {
  local db=$1 netlist=$2 case_file=${3:-}
  [ -r "$db" ] || fail "cannot read the database $db"
  DB=$db NETLIST=$netlist CASE=$case_file timeout "$limit" \
    openroad -exit -no_init -no_splash "$here/write_netlist.tcl" > "$out/$(basename "$netlist" .v).log" 2>&1 \
    || fail "no netlist from $db (see $out/$(basename "$netlist" .v).log)"
}

netlists=()
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -r "$SCAN_NETLIST" ] || fail "cannot read the netlist $SCAN_NETLIST"
  netlists+=("$SCAN_NETLIST")
else
  [ -n "${SCAN_DB:-}" ] || fail "neither SCAN_DB nor SCAN_NETLIST is set"
  write_netlist "$SCAN_DB" "$out/netlist.v" "${SCAN_CASE:-}"
  netlists+=("$out/netlist.v")
fi
block_args=()
if [ -n "${SCAN_BLOCK:-}" ]; then
  [ -n "${SCAN_BLOCK_DB:-}" ] || fail "SCAN_BLOCK_DB is not set"
  [ -r "${SCAN_BLOCK_CHAINS:-}" ] || fail "cannot read the block's chain file '${SCAN_BLOCK_CHAINS:-}'"
  write_netlist "$SCAN_BLOCK_DB" "$out/netlist_block.v"
  netlists+=("$out/netlist_block.v")
  block_args=(--block "$SCAN_BLOCK=$SCAN_BLOCK_CHAINS")
fi

# CELL MODELS
# Functions come from the kit's Liberty. The clock gates, which read_liberty
# leaves out, get latch models from chains.py.
libs=()
for tag in L SL R; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$kit_lib"/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib 2> /dev/null | head -n 1)
    [ -n "$lib" ] || fail "no $group ${tag}VT library in $kit_lib"
    libs+=("$lib")
  done
done
script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
done
YOSYS_MAX_THREADS="$threads" timeout "$limit" yosys -q -p "$script write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not write the cell models (see $out/cells.log)"
macro_model=models/fakeregfile_128x64.v
[ -r "$macro_model" ] || fail "cannot read $macro_model"

# TRACE
netlist_args=()
for netlist in "${netlists[@]}"; do
  netlist_args+=(--netlist "$netlist")
done
timeout "$limit" python3 "$here/chains.py" "${netlist_args[@]}" --cells "$out/cells.v" --cells "$macro_model" \
  --top "$top" --chains "$SCAN_CHAINS" "${block_args[@]}" --out "$out" 2>&1 | tee "$out/trace.log"
trace=${PIPESTATUS[0]}
[ "$trace" -le 1 ] || fail "the chains could not be traced (see $out/trace.log)"

# SIMULATION
# A hardened block is compiled once as a hierarchical block, not once per copy.
hier=()
if [ -n "${SCAN_BLOCK:-}" ]; then
  echo "\`verilator_config" > "$out/hier.vlt"
  echo "hier_block -module \"$SCAN_BLOCK\"" >> "$out/hier.vlt"
  hier=(--hierarchical "$out/hier.vlt")
fi
rm -rf "$out/obj"
timeout "$limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module scan_tb -I"$out" --Mdir "$out/obj" -j "$threads" --build-jobs "$threads" \
  "${hier[@]}" "$out/cells.v" "$out/clock_gates.v" "$macro_model" "${netlists[@]}" "$here/scan_tb.sv" \
  > "$out/verilator.log" 2>&1 || fail "verilator failed (see $out/verilator.log)"
timeout "$limit" "$out/obj/Vscan_tb" > "$out/simulation.log" 2>&1
simulation=$?
[ -r "$out/simulation.log" ] || fail "the simulation wrote no log $out/simulation.log"
grep "^SHIFT" "$out/simulation.log"
[ "$simulation" -eq 0 ] || fail "the simulation stopped with status $simulation (see $out/simulation.log)"

# RESULT
shift_line=$(grep -E "^SHIFT (PASS|FAIL)" "$out/simulation.log" || true)
[ -n "$shift_line" ] || fail "no SHIFT result in $out/simulation.log"
{
  cat "$out/trace.log"
  grep "^SHIFT" "$out/simulation.log"
} > "$out/result.txt"
if [ "$trace" -ne 0 ] || [[ "$shift_line" != "SHIFT PASS"* ]]; then
  echo "FAIL scan shift: $top, see $out/result.txt"
  exit 1
fi
echo "PASS scan shift: $top, every chain traced and shifted"
