# ==============================================================================
# steps.sh  -  named steps with one line each and a closing count
# ==============================================================================
# Sourced by ci.sh and signoff.sh. Every step runs even after a failure, so one
# log lists them all. A step that cannot run fails like one that finds a fault.

passed=0
failed=0
failures=()
declare -A step_pids step_started

# finish NAME STATUS STARTED counts a step and prints its line
finish() {
    local name=$1 status=$2 started=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $name  $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - started)) s"
        tail -25 "$STEP_LOGS/$name.log"
    fi
}

# step NAME COMMAND... runs the command with its output in $STEP_LOGS/NAME.log
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    "$@" > "$STEP_LOGS/$name.log" 2>&1
    finish "$name" $? "$started"
}

# start NAME COMMAND... runs a step in the background, and collect NAME waits
# for it and counts it
start() {
    local name=$1
    shift
    echo "=== $name (in the background)"
    step_started[$name]=$SECONDS
    "$@" > "$STEP_LOGS/$name.log" 2>&1 &
    step_pids[$name]=$!
}

collect() {
    local name=$1
    wait "${step_pids[$name]}"
    finish "$name" $? "${step_started[$name]}"
}

# summary prints the failed steps and the count, and fails if any step did
summary() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name ($STEP_LOGS/$name.log)"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
