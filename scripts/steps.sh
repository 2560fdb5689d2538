# ==============================================================================
# steps.sh  -  named steps with one line each and a closing count
# ==============================================================================
# Sourced by ci.sh and signoff.sh. Every step runs even after a failure, so one
# log lists them all. A step that cannot run fails like one that finds a fault.

passed=0
failed=0
failures=()

# step NAME COMMAND... runs the command with its output in $STEP_LOGS/NAME.log
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - started)) s"
        tail -25 "$STEP_LOGS/$name.log"
    fi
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
