# ==============================================================================
# steps.sh  -  named steps with one line each and a closing count
# ==============================================================================
# Sourced by ci.sh and signoff.sh. Every step runs even after a failure, so one
# log lists them all. A step that cannot run fails like one that finds a fault.

passed=0
failed=0
failures=()
declare -A step_pids step_started step_cores step_status step_after step_command
queued=()

# Cores that the steps in the background may hold together
STEP_CORES=${STEP_CORES:-$(nproc)}
cores_held=0

# finish NAME STATUS STARTED counts a step and prints its line
finish() {
    local name=$1 status=$2 started=$3
    step_status[$name]=$status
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

# ------------------------------------------------------------------------------
# Steps in the background
# ------------------------------------------------------------------------------
# start [-c CORES] NAME COMMAND... runs a step in the background on CORES
# cores (1 unless given), once the steps already running leave that many free.
# collect NAME waits for it, and returns its status.
start() {
    local cores=1
    if [ "$1" = "-c" ]; then
        cores=$2
        shift 2
    fi
    local name=$1
    shift
    [ "$cores" -le "$STEP_CORES" ] || cores=$STEP_CORES
    while [ $((cores_held + cores)) -gt "$STEP_CORES" ]; do
        reap
    done
    launch "$name" "$cores" "$@"
}

launch() {
    local name=$1 cores=$2
    shift 2
    echo "=== $name  from $SECONDS s"
    step_started[$name]=$SECONDS
    step_cores[$name]=$cores
    cores_held=$((cores_held + cores))
    "$@" > "$STEP_LOGS/$name.log" 2>&1 &
    step_pids[$name]=$!
}

# reap waits for the next step in the background to end, and counts it
reap() {
    local pid name status
    wait -n -p pid "${step_pids[@]}"
    status=$?
    for name in "${!step_pids[@]}"; do
        [ "${step_pids[$name]}" = "$pid" ] && break
    done
    unset "step_pids[$name]"
    cores_held=$((cores_held - step_cores[$name]))
    finish "$name" "$status" "${step_started[$name]}"
}

collect() {
    local name=$1
    while [ -n "${step_pids[$name]:-}" ]; do
        reap
    done
    return "${step_status[$name]:-1}"
}

# ------------------------------------------------------------------------------
# Queue
# ------------------------------------------------------------------------------
# queue [-c CORES] [-a STEP,...] NAME COMMAND... holds a step until the steps
# that it comes after have ended, and run_queue starts the held steps in their
# order as cores come free, and collects them all.
queue() {
    local cores=1 after=
    while [ $# -gt 0 ]; do
        case $1 in
            -c) cores=$2; shift 2 ;;
            -a) after=${2//,/ }; shift 2 ;;
            *)  break ;;
        esac
    done
    local name=$1
    shift
    step_cores[$name]=$cores
    step_after[$name]=$after
    printf -v "step_command[$name]" '%q ' "$@"
    queued+=("$name")
}

# ready NAME succeeds once every step that NAME comes after has ended, and
# sets ready_cores to what NAME takes. A step after a failed one takes every
# core and runs alone, because it and its siblings may each build again what
# the failed step left unbuilt.
ready() {
    local before
    ready_cores=${step_cores[$1]}
    for before in ${step_after[$1]}; do
        [ -n "${step_status[$before]:-}" ] || return 1
        [ "${step_status[$before]}" -eq 0 ] || ready_cores=$STEP_CORES
    done
    [ "$ready_cores" -le "$STEP_CORES" ] || ready_cores=$STEP_CORES
}

run_queue() {
    local name index launched
    while [ ${#queued[@]} -gt 0 ] || [ ${#step_pids[@]} -gt 0 ]; do
        launched=
        for index in "${!queued[@]}"; do
            name=${queued[$index]}
            if ready "$name" && [ $((cores_held + ready_cores)) -le "$STEP_CORES" ]; then
                unset "queued[$index]"
                queued=("${queued[@]}")
                launch "$name" "$ready_cores" eval "${step_command[$name]}"
                launched=1
                break
            fi
        done
        [ -n "$launched" ] && continue
        if [ ${#step_pids[@]} -gt 0 ]; then
            reap
            continue
        fi

        # Nothing runs and nothing can start, so each held step comes after
        # one that never ran.
        for name in "${queued[@]}"; do
            echo "FAIL: $name comes after ${step_after[$name]}, which never ran" > "$STEP_LOGS/$name.log"
            finish "$name" 1 "$SECONDS"
        done
        queued=()
    done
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
