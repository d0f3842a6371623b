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
        count "${name}" passed $((SECONDS - started))
    else
        count "${name}" FAILED $((SECONDS - started))
    fi
}

# a step's result
count() {
    if [ "$2" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="${failures} $1"
    fi
    echo "=== step $1 $2 in $3 s"
}

# the closing lines
finish() {
    local label=$1
    echo "failed steps:${failures:- none}"
    echo "${label}: ${passed} passed, ${failed} failed"
    [ "${failed}" -eq 0 ]
}

# one step in the background, beside the others: its output goes to
# build/ci/NAME.log and is counted once collect has waited for it
background_steps=""
background() {
    local name=$1
    shift
    mkdir -p build/ci
    rm -f build/ci/${name}.result
    echo "=== step ${name} started beside the others: $*"
    (
        started=$SECONDS
        if "$@" > build/ci/${name}.log 2>&1; then
            echo "passed $((SECONDS - started))" > build/ci/${name}.result
        else
            echo "FAILED $((SECONDS - started))" > build/ci/${name}.result
        fi
    ) &
    background_steps="${background_steps} ${name}"
}

# waits for one background step to end, for the steps that read its results
await() {
    echo "=== waiting for step $1"
    while [ ! -f build/ci/$1.result ]; do
        sleep 10
    done
}

# waits for every background step, shows the end of its log and counts it
collect() {
    wait
    local name status seconds
    for name in ${background_steps}; do
        echo "=== step ${name}, last lines of build/ci/${name}.log:"
        tail -n 25 build/ci/${name}.log
        status=FAILED
        seconds=0
        [ -f build/ci/${name}.result ] && read -r status seconds < build/ci/${name}.result
        count "${name}" "${status}" "${seconds}"
    done
    background_steps=""
}
