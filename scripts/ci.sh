#!/usr/bin/env bash
# Runs every check that gates a landing and prints one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "ci: ---- $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# The sign-off command prints its verdict last. PARTIAL is the best verdict a run with --only or --early can give.
signoff_partial() {
    local log="$1"
    shift
    signoff "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

mkdir -p build/ci

# FLOW THROUGH GLOBAL PLACEMENT
# The flow runs beside the function checks, in a subshell that reports its
# counts through a file. Both take the whole count, because the benches
# leave cores idle while global placement runs.
flow_jobs=$jobs
function_jobs=$jobs
rm -f build/ci/flow.counts
(
    passed=0
    failed=0
    failures=""
    step flow make ci-flow NUM_CORES="$flow_jobs"
    step early signoff_partial build/ci/early.log run signoff/txsch.toml --early build/flow/results/asap7/txsch/base/3_3_place_gp.odb --out build/ci/early -j "$flow_jobs"
    echo "$passed $failed $failures" > build/ci/flow.counts
) > build/ci/flow.log 2>&1 &
flow_pid=$!

# FUNCTION
step function signoff_partial build/ci/function.log run signoff/txsch.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j "$function_jobs"
step unit-benches bash tests/unit/run.sh
step four-state-reset bash scripts/xprop_reset.sh
step pending-rows bash tests/pending/run.sh

wait "$flow_pid"
cat build/ci/flow.log
if [ -r build/ci/flow.counts ] && read -r flow_passed flow_failed flow_failures < build/ci/flow.counts; then
    passed=$((passed + flow_passed))
    failed=$((failed + flow_failed))
    failures="$failures $flow_failures"
else
    failed=$((failed + 1))
    failures="$failures flow"
    echo "ci: the flow branch left no counts"
fi

if [ "$failed" -ne 0 ]; then
    echo "ci: failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
