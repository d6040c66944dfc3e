#!/bin/bash
# Compares two build folders of the same commit stage by stage: usage
# repeat_check.sh FIRST SECOND OUT [LEVEL ...]. Netlists and GDS are
# compared as bytes, databases as their placement, wiring and global routes.
set -u -o pipefail

first=$1
second=$2
out=$3
shift 3
levels=${*:-ldpc_processor ldpc_decoder}
stages="1_synth.v 2_floorplan.odb 3_place.odb 4_1_scan.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_eco.odb 6_final.odb 6_final.gds"
mkdir -p "$out"
compared=0
differing=0
missing=0

dump() {
  local level=$1 build=$2 stage=$3 name=$4
  env BLOCK=$level OUT=$out THREADS=4 PROC_VIEWS=$build/views REPEAT_DB=$build/$level/$stage REPEAT_OUT=$out/$name \
    timeout 1800 openroad -exit -no_init -no_splash scripts/repeat_dump.tcl > "$out/$name.log" 2>&1 \
    && [ -s "$out/$name.def" ]
}

for level in $levels; do
  for stage in $stages; do
    a=$first/$level/$stage
    b=$second/$level/$stage
    if [ ! -e "$a" ] && [ ! -e "$b" ]; then
      continue
    fi
    if [ ! -s "$a" ] || [ ! -s "$b" ]; then
      echo "REPEAT $level $stage: missing in one build"
      missing=$((missing + 1))
      continue
    fi
    compared=$((compared + 1))
    if cmp -s "$a" "$b"; then
      echo "REPEAT $level $stage: same bytes"
      continue
    fi
    case $stage in
      *.odb)
        name=${level}_${stage%.odb}
        if ! dump "$level" "$first" "$stage" "${name}_first" || ! dump "$level" "$second" "$stage" "${name}_second"; then
          echo "REPEAT $level $stage: could not write its DEF (see $out)"
          missing=$((missing + 1))
          continue
        fi
        if cmp -s "$out/${name}_first.def" "$out/${name}_second.def" \
            && cmp -s "$out/${name}_first.guides" "$out/${name}_second.guides"; then
          echo "REPEAT $level $stage: same placement, wiring and guides (database bytes differ)"
          continue
        fi
        lines=$(diff "$out/${name}_first.def" "$out/${name}_second.def" | grep -c '^<')
        echo "REPEAT $level $stage: DIFFERENT, $lines DEF lines and $(diff "$out/${name}_first.guides" "$out/${name}_second.guides" | grep -c '^<') guides differ"
        ;;
      *)
        echo "REPEAT $level $stage: DIFFERENT bytes"
        ;;
    esac
    differing=$((differing + 1))
  done
done

if [ $compared -eq 0 ]; then
  echo "REPEAT: nothing to compare"
  exit 1
fi
echo "REPEAT: $compared stages compared, $differing different, $missing missing or unreadable"
[ $differing -eq 0 ] && [ $missing -eq 0 ]
