#!/bin/bash
# Runs every check of a landing in turn and prints one line per check and a total
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
names=()

# A step that fails and has a row of its name in signoff/pending is a listed miss: it is run and
# printed, and counted apart from the failures.
listed_miss() {
    grep -q "^$1 " signoff/pending
}

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    mkdir -p build/ci
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    elif listed_miss "$name"; then
        listed=$((listed + 1))
        echo "MISS $name ($((SECONDS - start)) s), listed in signoff/pending, last lines of $log:"
        tail -n 10 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

step model python3 model/test_model.py
step mutant_proofs make mutant-proofs
step power_report_fails make power-report-fails

# The bench, coverage and mutant runs need no layout, so they run beside the flow. Their step
# reports into a file, which is read once the flow steps are done.
mkdir -p build/ci
( step function signoff run signoff/cssrx.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function > build/ci/function.result 2>&1 ) &
function_job=$!

step synthesis make synth
step placement make place
step floorplan_check make check-floorplan
step floorplan_check_fails bash tests/run_floorplan_check.sh
step early make early
step layout make final
step equivalence make equivalence
step mode_constants make mode-constants
step sink_phase make sink-phase
step feed_points make feed-points-check
step layout_checks signoff run signoff/cssrx.toml --only frozen,macros,grid,routing,slack -j 8 --out build/signoff/ci_layout
step handoff make handoff
step handoff_fails make handoff-fails

wait "$function_job"
cat build/ci/function.result
if grep -q '^PASS function' build/ci/function.result; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    names+=("function")
fi

echo "$passed passed, $failed failed, $listed listed misses"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${names[*]}"
    exit 1
fi
