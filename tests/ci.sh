#!/usr/bin/env bash
# ===========================================================================
# ci.sh : run the CI steps and count passes and failures
# ===========================================================================
set -uo pipefail

export THREADS=${THREADS:-8}
build_dir=${BUILD_DIR:-build/peebles_hist}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""
last_status=0

# A step that runs past this many seconds is stopped and fails.
step_limit=2700

# ---------------------------------------------------------------------------
# Step runners
# ---------------------------------------------------------------------------

# $1 name, $2 exit status, $3 seconds
record() {
    last_status=$2
    if [ "$2" -eq 0 ] ; then
        passed=$((passed + 1))
        tail -n 3 "$log_dir/$1.log"
        echo "--- $1: pass, $3 s"
    else
        failed=$((failed + 1))
        failures="$failures $1"
        tail -n 40 "$log_dir/$1.log"
        [ "$2" -eq 124 ] && echo "stopped after $step_limit s"
        echo "--- $1: FAIL, $3 s"
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    timeout --kill-after=60 "$step_limit" "$@" > "$log_dir/$name.log" 2>&1
    record "$name" $? $((SECONDS - start))
}

# A step on the layout fails without running when the flow stopped short.
layout_step() {
    if [ "$flow_status" -eq 0 ] ; then
        step "$@"
    else
        echo "=== $1"
        echo "not run, because the flow stopped" > "$log_dir/$1.log"
        record "$1" 1 0
    fi
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# signoff exits 0 for OPEN and PARTIAL, 1 for FAIL and 2 for ERROR. The
# function sign-off reads only the sources, so it runs beside the flow.
echo "=== signoff_function, started beside the flow"
function_start=$SECONDS
timeout --kill-after=60 "$step_limit" \
    signoff run signoff/peebles_hist.toml -j 6 --only lock,design,bench,coverage,mutants \
        --out "$log_dir/signoff_function" > "$log_dir/signoff_function.log" 2>&1 &
function_pid=$!

step model_tests python3 -m pytest -q model
step cases_125 bash -c "python3 tests/check_cases_125.py && python3 tests/check_cases_125.py --self-test"
step gds_digest make test_gds_digest

step flow make eco
flow_status=$last_status

layout_step flow_checks      make flow_checks
layout_step signoff_early    bash -c "make early_def && signoff run signoff/peebles_hist.toml -j $THREADS \
                             --early $build_dir/place/placed.def --out $log_dir/signoff_early"
layout_step signoff_early_125 bash -c "make early_def && signoff run signoff/peebles_hist_125.toml -j $THREADS \
                             --early $build_dir/place/placed.def --out $log_dir/signoff_early_125"
layout_step equivalence      make equivalence_final
layout_step floorplan_check  make check_floorplan
layout_step checks_fail_once make test_check_floorplan test_checks test_check_flow test_worst_paths \
                             test_timed_sim test_gate_checks
step bench_checks make bench-extra bench-deskew bench-deskew-bad bench-bad bench-loss bench-loss-bad \
                   bench-counters-bad bench-unknown bench-unknown-bad

echo "=== signoff_function"
wait "$function_pid"
record signoff_function $? $((SECONDS - function_start))

# The 125 MHz grade runs the same RTL on the re-timed cases, once the
# machine is free of the first function run.
step signoff_function_125 signoff run signoff/peebles_hist_125.toml -j 6 --only lock,design,bench \
    --out "$log_dir/signoff_function_125"

echo
echo "CI took $SECONDS s"
echo "CI steps failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
