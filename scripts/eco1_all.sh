#!/usr/bin/env bash
# ECO 1 from the build of release 1.0: patched sources, the lane's ECO, the top on its views, sign-off of both with
# --record, flat timing and the own checks on the ECO layouts; every step runs, the last line counts them
set -u
cd "$(dirname "$0")/.."
step_logs=build/eco1/steps
source scripts/steps.sh

eco_build=$PWD/build/eco1/flow
mkdir -p build/eco1/signoff
ln -sfn ../../signoff/lfib_update build/eco1/signoff/lfib_update

# the release 1.0 build must be there, since the ECO starts from it and rebuilds nothing of it
step release_build bash -c 'for file in build/flow/lfib_lane/6_final.odb build/flow/lfib_lane/6_final.spef \
  build/flow/lfib_top/5_5_fill.odb build/flow/lfib_top/6_final.odb build/signoff/lfib_update/report.json; do
  test -f $file || { echo "$file is missing: make signoff builds release 1.0"; exit 1; }; done'

step sources make --no-print-directory eco1-sources
step flow_lane make --no-print-directory FLOW_THREADS=8 eco1-lfib_lane

# sign-off of the lane while the top is built on its views
( signoff run signoff/lfib_lane_eco1.toml -j 6 --record --out build/eco1/signoff/lfib_lane > "${step_logs}/signoff_lane.out" 2>&1
  echo $? > "${step_logs}/signoff_lane.rc" ) &
lane=$!
step flow_top make --no-print-directory FLOW_THREADS=8 eco1-lfib_top
wait $lane
step signoff_lane bash -c "cat ${step_logs}/signoff_lane.out; exit \$(cat ${step_logs}/signoff_lane.rc)"
step signoff_top signoff run signoff/lfib_top_eco1.toml -j 14 --record --out build/eco1/signoff/lfib_top

# own checks on the ECO layouts, the update partition's as released
step released_bench bash scripts/eco1_released_bench.sh netlist
step targets env FLOW_ROOT="$PWD" FLOW_BUILD="$eco_build" \
  CHECK_DB_lfib_lane="$eco_build/lfib_lane/6_final.odb" CHECK_START_DB_lfib_lane=build/flow/lfib_lane/2_floorplan.odb \
  CHECK_DB_lfib_top="$eco_build/lfib_top/6_final.odb" CHECK_START_DB_lfib_top=build/flow/lfib_top/2_floorplan.odb \
  openroad -exit -no_init -no_splash -threads 2 scripts/check_targets.tcl
step flat_timing make --no-print-directory FLOW_BUILD="$eco_build" flat-timing
step ir_sum python3 scripts/ir_sum.py --signoff build/eco1/signoff
step clock_slew make --no-print-directory FLOW_BUILD="$eco_build" clock-slew
step clock_table make --no-print-directory FLOW_BUILD="$eco_build" clock-table
step scan_shift env FLOW_BUILD="$eco_build" python3 scripts/scan_shift.py --work build/eco1/checks/scan_shift lfib_lane lfib_update lfib_top
step four_state env FLOW_BUILD="$eco_build" python3 scripts/four_state.py --work build/eco1/checks/four_state lfib_lane lfib_update lfib_top
step slvt_share env FLOW_BUILD="$eco_build" python3 scripts/slvt_share.py lfib_lane lfib_update lfib_top

finish
