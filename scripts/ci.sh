#!/usr/bin/env bash
# checks of every landing: function sign-off, flow through global placement, early sign-off and own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $(( $(date +%s) - start )) s"
        tail -25 "build/ci/$name.log"
    fi
}

# testbench, coverage and mutants run beside the flow on their own cores
start=$(date +%s)
taskset -c "${CI_FUNCTION_CPUS:-8-14}" signoff run signoff/semeru_ssm.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j 6 > build/ci/function.log 2>&1 &
function_pid=$!

step flow make flow-ci THREADS="${CI_FLOW_THREADS:-8}" CPUS="${CI_FLOW_CPUS:-0-7}"
step checksums-bad make compare-checksums-bad
step early signoff run signoff/semeru_ssm.toml --early build/flow/global_place.odb --out build/signoff/ci-early
step reset-four-state make bench-icarus-reset

if wait $function_pid; then
    passed=$((passed + 1))
    echo "PASS  function  $(( $(date +%s) - start )) s"
else
    failed=$((failed + 1))
    echo "FAIL  function  $(( $(date +%s) - start )) s"
fi
grep -E '^(PASS|FAIL) |^SIGNOFF|figures:' build/ci/function.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
