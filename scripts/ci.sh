#!/usr/bin/env bash
# every step runs even after a failure; the last line counts them
set -u
cd "$(dirname "$0")/.."
step_logs=build/ci
source scripts/steps.sh

# reference model
step model python3 model/test_model.py
step vectors bash -c 'python3 model/gen_vectors.py build/ci/cases && diff -r -q -x README.rst build/ci/cases tests/cases'

# flow in the background while the benches run
# the top reads the partitions' abstracts from their floorplans
( make --no-print-directory ci-flow > build/ci/flow_lane.log 2>&1 && \
  make --no-print-directory FLOW_THREADS=2 flow-lfib_lane-abstract_floorplan >> build/ci/flow_lane.log 2>&1; echo $? > build/ci/flow_lane.rc ) &
flow_lane=$!
( make --no-print-directory FLOW_THREADS=4 flow-lfib_update-abstract_floorplan > build/ci/flow_update.log 2>&1; echo $? > build/ci/flow_update.rc ) &
flow_update=$!
( make --no-print-directory FLOW_THREADS=2 flow-lfib_top-1_synth > build/ci/flow_top.log 2>&1; echo $? > build/ci/flow_top.rc ) &
flow_top=$!

# clock gate enables, which the testbench cannot see
step gate_enables make --no-print-directory gate-enables

# sign-off function checks
step signoff_top signoff run signoff/lfib_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step signoff_lane signoff run signoff/lfib_lane.toml -j 4 --only lock,design,bench --out build/ci/signoff_lane
step signoff_update signoff run signoff/lfib_update.toml -j 4 --only lock,design,bench --out build/ci/signoff_update

# flow results
wait $flow_lane $flow_update $flow_top
step flow_lane test "$(cat build/ci/flow_lane.rc)" = 0
step flow_update test "$(cat build/ci/flow_update.rc)" = 0
step flow_top test "$(cat build/ci/flow_top.rc)" = 0

# early sign-off on what CI placed or synthesized
step early_lane signoff run signoff/lfib_lane.toml -j 4 --early build/flow/lfib_lane/4_1_place_global.odb --out build/ci/early_lane
step early_update signoff run signoff/lfib_update.toml -j 4 --early build/flow/lfib_update/1_synth.v --out build/ci/early_update
step early_top signoff run signoff/lfib_top.toml -j 4 --early build/flow/lfib_top/1_synth.v --out build/ci/early_top

# floorplan and scan targets on the placed lane
step targets env FLOW_ROOT="$PWD" CHECK_LEVELS=lfib_lane CHECK_DB_lfib_lane=build/flow/lfib_lane/4_1_place_global.odb \
  openroad -exit -no_init -no_splash -threads 2 scripts/check_targets.tcl

finish
