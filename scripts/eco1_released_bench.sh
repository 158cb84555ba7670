#!/usr/bin/env bash
# the release 1.0 testbench on an ECO 1 lane with the ECO 1 vectors fails on implicit null lookups alone,
# and the patched testbench passes the same stimulus
# usage: eco1_released_bench.sh [rtl | netlist | LANE_FILE] [VECTOR_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/.."

lane=${1:-rtl}
case "$lane" in
  rtl) lane_file=build/eco1/src/rtl/lfib_lane.sv ;;
  netlist) lane_file=build/eco1/flow/lfib_lane/6_final.v ;;
  *) lane_file=$lane ;;
esac
cases=${2:-build/eco1/src/tests/cases}

if [ ! -f build/eco1/src/tests/cases/model_sizes.hex ]; then
  bash scripts/eco1_sources.sh
fi
for needed in "$lane_file" "$cases/model_sizes.hex"; do
  [ -f "$needed" ] || { echo "eco1_released_bench: $needed does not exist"; exit 2; }
done

# scratch root: the released bench reads tests/cases, the patched one build/eco1/src/tests/cases
case "$lane" in
  rtl|netlist) work=build/eco1/released_bench/$lane ;;
  *) work=build/eco1/released_bench/$(echo "$lane_file" | tr '/.' '__') ;;
esac
mkdir -p "$work/tests/cases" "$work/build/eco1/src/tests/cases"
cp "$cases"/model_*.hex "$work/tests/cases/"
cp "$cases"/model_*.hex "$work/build/eco1/src/tests/cases/"

# a netlist takes cell models made from the kit's Liberty, and the clock gate model of the testbench
lane_sources=("$(realpath "$lane_file")")
if grep -q "_ASAP7_75t_" "$lane_file"; then
  python3 scripts/liberty_models.py "$lane_file" --skip ICGx1_ASAP7_75t_R --out "$work/cells.v"
  lane_sources+=("$(realpath "$work/cells.v")")
fi

build() {
  local name=$1 root=$2
  local sources=()
  for file in $(ls "$root"/rtl/*.sv | sort); do
    case "$file" in
      */lfib_pkg.sv|*/lfib_lane.sv) ;;
      *) sources+=("$(realpath "$file")") ;;
    esac
  done
  sources=("$(realpath "$root/rtl/lfib_pkg.sv")" "${sources[@]}" "${lane_sources[@]}")
  for file in $(ls "$root"/tb/models/*.sv | sort); do
    sources+=("$(realpath "$file")")
  done
  sources+=("$(realpath "$root/tb/lfib_tb_pkg.sv")" "$(realpath "$root/tb/lfib_tb.sv")")

  if [ ! -x "$work/$name" ] || [ -n "$(find "${sources[@]}" -newer "$work/$name" | head -n 1)" ]; then
    echo "eco1_released_bench: building the $name testbench"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module lfib_tb -j 2 --Mdir "$work/$name.obj" -o "../$name" \
      "${sources[@]}" > "$work/$name.build.log" 2>&1 || { tail -n 30 "$work/$name.build.log"; exit 2; }
  fi
}

build released .
build patched build/eco1/src

(cd "$work" && timeout 600 ./released +test=vectors +period_ns=1 > released.log 2>&1) || true
(cd "$work" && timeout 600 ./patched +test=vectors +period_ns=1 > patched.log 2>&1) || true

# the released model pushes tunnel label 3 where the lane does not, or checks it instead of the swap label
null_seen='seen exception 0 corrected [01] push 0 next_hop [0-9]+ swap [0-9a-f]{5} push_label 00003; model with every write exception (4|0 corrected [01] push 1 )'
null_model='seen exception 4 corrected [01] push 0 next_hop 0 swap 00000 push_label 00000; model with every write exception 0 corrected [01] push 1 next_hop [0-9]+ swap [0-9a-f]{5} push_label 00003;'

released_last=$(grep -v '^- ' "$work/released.log" | tail -n 1)
patched_last=$(grep -v '^- ' "$work/patched.log" | tail -n 1)
null_lines=$(grep -E "^FAIL .*($null_seen|$null_model)" "$work/released.log" || true)
other_lines=$(grep -E '^FAIL|%Error' "$work/released.log" | grep -v -E "$null_seen|$null_model" || true)
null_count=$(printf '%s' "$null_lines" | grep -c . || true)
other_count=$(printf '%s' "$other_lines" | grep -c . || true)

echo "lane $lane_file, vectors $cases"
echo "released testbench: $released_last, $null_count implicit null failures, $other_count other failures ($work/released.log)"
[ -n "$null_lines" ] && echo "  first implicit null failure: $(echo "$null_lines" | head -n 1)"
[ -n "$other_lines" ] && echo "  first other failure: $(echo "$other_lines" | head -n 1)"
echo "patched testbench: $patched_last ($work/patched.log)"

status=0
if [ "$released_last" != "BENCH FAIL" ] || [ "$null_count" -eq 0 ]; then
  echo "FAIL: the released testbench reports no implicit null failure"
  status=1
fi
if [ "$other_count" -ne 0 ]; then
  echo "FAIL: the released testbench reports failures other than implicit null lookups"
  status=1
fi
if [ "$patched_last" != "BENCH PASS" ] || grep -q -E '^FAIL|BENCH FAIL|%Error' "$work/patched.log"; then
  echo "FAIL: the patched testbench does not pass the same stimulus"
  status=1
fi
[ "$status" -eq 0 ] && echo "PASS: the released testbench fails on implicit null lookups alone, and the patched one passes"
exit $status
