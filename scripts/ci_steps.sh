#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh  Integration steps with a pass and fail count
# ===========================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# one step: a name and a command; its output goes to the log as it runs
step() {
    local name=$1
    shift
    echo "=== step ${name}: $*"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step ${name} passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="${failures} ${name}"
        echo "=== step ${name} FAILED in $((SECONDS - started)) s"
    fi
}

mkdir -p build/signoff

# model and floorplan-check tests
step model-tests python3 -m pytest -q tests

# lock, design, bench, coverage and mutants on the RTL
step function signoff run signoff/stromac.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/function -j 4

# full-size flow through placement, equivalence and the placed-layout checks
step place make place report-place THREADS=8
step equivalence make equiv
step floorplan make check-floorplan
step early make early

echo "failed steps:${failures:- none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
