#!/usr/bin/env bash
# CI steps

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# run one step, log it and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
}

gp_odb=build/flow/results/ihp-sg13g2/sgm_engine/base/3_3_place_gp.odb
g125_gp_odb=build/flow/results/ihp-sg13g2/sgm_engine/g125/3_3_place_gp.odb

# start the 125 MHz grade's flow through global placement on its own CPUs,
# beside the base steps
g125_cpus=${CI_G125_CPUS:-8-14}
echo "ci: global-place-g125 started on CPUs $g125_cpus"
g125_start=$SECONDS
make --no-print-directory g125-global-place G125_CPUS=$g125_cpus > build/ci/global-place-g125.log 2>&1 &
g125_job=$!

# model and vectors
step model-check make --no-print-directory model-check

# lock, design rules and bench on the RTL
step bench taskset -c ${CI_CPUS:-0-7} signoff run signoff/sgm_engine.toml --only lock,design,bench --out build/signoff/ci-bench

# mutants and coverage on the RTL; misses stand in signoff/pending
step mutants taskset -c ${CI_CPUS:-0-7} signoff run signoff/sgm_engine.toml --only mutants,coverage --out build/signoff/ci-mutants

# formal checks of the surviving mutants, and the same miters on faulty mutants
step formal-survivors make --no-print-directory formal-survivors
step formal-survivors-fault make --no-print-directory formal-survivors-fault

# flow through global placement, with its gate
step global-place make --no-print-directory global-place FLOW_CPUS=${CI_CPUS:-0-7}

# floorplan and scan targets, and the check seen failing on a damaged copy
step check-floorplan make --no-print-directory check-floorplan FLOORPLAN_ODB=$gp_odb
step check-floorplan-fault make --no-print-directory check-floorplan-fault FLOORPLAN_ODB=$gp_odb

# own sign-off checks, each seen failing on a damaged copy of the placement
step own-checks-fault make --no-print-directory own-checks-fault OWN_ODB=$gp_odb OWN_CPUS=${CI_CPUS:-0-7} OWN_THREADS=${CI_OWN_THREADS:-8}

# constraints and taps of the placed database
step early signoff run signoff/sgm_engine.toml --early $gp_odb --out build/signoff/ci-early

# the 125 MHz grade: bench at 8.0 ns, global placement, its gate and targets
step bench-g125 taskset -c ${CI_CPUS:-0-7} signoff run signoff/sgm_engine_125.toml --only lock,design,bench --out build/signoff/ci-bench-g125
wait_g125() {
    wait "$g125_job"
    local status=$?
    echo "global-place-g125 ended after $((SECONDS - g125_start)) s with status $status"
    tail -n 5 build/ci/global-place-g125.log
    return "$status"
}
step global-place-g125-wait wait_g125
step check-floorplan-g125 make --no-print-directory g125-check-floorplan G125_FLOORPLAN_ODB=$g125_gp_odb G125_CPUS=${CI_CPUS:-0-7}
step early-g125 make --no-print-directory g125-early G125_FLOORPLAN_ODB=$g125_gp_odb

for name in "${failures[@]}"; do
    echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
