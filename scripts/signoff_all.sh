#!/usr/bin/env bash
# every level to GDS, then the sign-off command and the own checks; every step runs, the last line counts them
set -u
cd "$(dirname "$0")/.."
step_logs=build/signoff_all
source scripts/steps.sh

# layouts: the partitions side by side, then the top on their views
step flow_partitions make --no-print-directory -j 2 FLOW_THREADS=6 flow-lfib_lane flow-lfib_update
step flow_top make --no-print-directory FLOW_THREADS=14 flow-lfib_top

# sign-off of every level, partitions first
step signoff_lane signoff run signoff/lfib_lane.toml -j 8 --out build/signoff/lfib_lane
step signoff_update signoff run signoff/lfib_update.toml -j 8 --out build/signoff/lfib_update
step signoff_top signoff run signoff/lfib_top.toml -j 8 --out build/signoff/lfib_top

# own checks
step targets make --no-print-directory check-targets
step flat_timing make --no-print-directory flat-timing
step ir_sum make --no-print-directory ir-sum
step clock_slew make --no-print-directory clock-slew
step scan_shift make --no-print-directory scan-shift
step four_state make --no-print-directory four-state
step slvt_share make --no-print-directory slvt-share

finish
