#!/usr/bin/env bash
# every level to GDS, then the sign-off command and the own checks; every step runs, the last line counts them
set -u
cd "$(dirname "$0")/.."
step_logs=build/signoff_all
source scripts/steps.sh

# layouts: the partitions side by side, then the top on their views
step flow_partitions make --no-print-directory -j 2 FLOW_THREADS=6 flow-lfib_lane flow-lfib_update

# sign-off of the partitions while the top is built, their figures recorded in runs/signoff.csv
( signoff run signoff/lfib_lane.toml -j 4 --record --out build/signoff/lfib_lane > "${step_logs}/signoff_lane.out" 2>&1
  echo $? > "${step_logs}/signoff_lane.rc"
  signoff run signoff/lfib_update.toml -j 4 --record --out build/signoff/lfib_update > "${step_logs}/signoff_update.out" 2>&1
  echo $? > "${step_logs}/signoff_update.rc" ) &
partitions=$!
step flow_top make --no-print-directory FLOW_THREADS=14 flow-lfib_top
wait $partitions
step signoff_lane bash -c "cat ${step_logs}/signoff_lane.out; exit \$(cat ${step_logs}/signoff_lane.rc)"
step signoff_update bash -c "cat ${step_logs}/signoff_update.out; exit \$(cat ${step_logs}/signoff_update.rc)"

# sign-off of the top, once the partitions have passed theirs
step signoff_top signoff run signoff/lfib_top.toml -j 14 --record --out build/signoff/lfib_top

# own checks
step targets make --no-print-directory check-targets
step flat_timing make --no-print-directory flat-timing
step ir_sum make --no-print-directory ir-sum
step clock_slew make --no-print-directory clock-slew
step scan_shift make --no-print-directory scan-shift
step four_state make --no-print-directory four-state
step slvt_share make --no-print-directory slvt-share
step clock_table make --no-print-directory clock-table
step power_breakdown make --no-print-directory power-breakdown
step gate_enables make --no-print-directory gate-enables

finish
