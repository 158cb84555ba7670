#!/bin/sh
# usage: tests/shadow/run.sh [rtl directory] [build directory]
set -u

cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
work=${2:-build/shadow_bench}
mkdir -p "$work"

sources="$rtl/lfib_pkg.sv $(ls "$rtl"/*.sv | grep -v '/lfib_pkg\.sv$') $(ls tb/models/*.sv) tests/shadow/lfib_shadow_tb.sv"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module lfib_shadow_tb -j 2 --Mdir "$work/obj" -o ../lfib_shadow_tb \
     $sources > "$work/build.log" 2>&1; then
  tail -n 40 "$work/build.log"
  echo "shadow bench build failed ($work/build.log)"
  exit 1
fi

start=$(date +%s.%N)
"$work/lfib_shadow_tb" > "$work/run.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -v "^- " "$work/run.log"

# the run passes only when the bench ended normally with BENCH PASS as its last line
last=$(grep -v "^- " "$work/run.log" | tail -n 1)
printf "run time %.2f s\n" "$seconds"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" "$work/run.log"; then
  echo "shadow bench FAIL ($work/run.log)"
  exit 1
fi
echo "shadow bench PASS"
