# ===========================================================================
# steps.sh  Named steps with a pass and fail count
# ===========================================================================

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

# the closing lines
finish() {
    local label=$1
    echo "failed steps:${failures:- none}"
    echo "${label}: ${passed} passed, ${failed} failed"
    [ "${failed}" -eq 0 ]
}
