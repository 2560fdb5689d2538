#!/usr/bin/env bash
# ==============================================================================
# signoff.sh  -  every configuration built, judged and checked
# ==============================================================================
# The design is signed off when every step passes: each configuration's whole
# sign-off run ends in SIGNOFF PASS and each own check passes. Extra arguments
# go to every sign-off run (for example --record).
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff/steps
mkdir -p "$STEP_LOGS"
source scripts/steps.sh

# whole_run CONFIGURATION NAME passes only on SIGNOFF PASS; OPEN is not signed
# off, even though the command exits 0 on it. Three runs side by side, each on
# every core, ran out of memory on a machine of 15 cores and 48 GB (run r13),
# so each takes a third of the cores. The four-lane derivative's run needs
# more memory than the others, so it starts only once two of them have ended.
WHOLE_RUN_CORES=${WHOLE_RUN_CORES:-5}

# peak_memory PID samples the resident memory of PID and all its descendants
# every 5 s and prints the largest sum once PID has ended.
peak_memory() {
    local root=$1 peak=0 now
    while kill -0 "$root" 2>/dev/null; do
        now=$(ps -e -o pid=,ppid=,rss= | awk -v root="$root" '
            { parent[$1] = $2; rss[$1] = $3 }
            END {
                for (pid in rss) {
                    for (up = pid; up > 1; up = parent[up]) {
                        if (up == root) { sum += rss[pid]; break }
                    }
                }
                print sum + 0
            }')
        [ "$now" -gt "$peak" ] && peak=$now
        sleep 5
    done
    echo "peak memory $((peak / 1024)) MB"
}

whole_run() {
    signoff run "signoff/$1.toml" -j "$WHOLE_RUN_CORES" --out "build/signoff/$2" "${@:3}" &
    local run=$!
    peak_memory "$run" &
    local sampler=$!
    wait "$run"
    wait "$sampler"
    grep -q "^SIGNOFF PASS" "$STEP_LOGS/signoff_$2.log"
}

# trial_run runs the trial metal revision's sign-off from the root of the
# release checkout, whose RTL, cases, constraints and settings it judges. The
# checkout's record of figures predates the trial, so the trial's rows are
# copied into it from this project's record, and with --record they are
# copied back.
TRIAL_ROOT=build/eco/start
trial_run() {
    if grep -q "^ctb_eco_trial," runs/signoff.csv; then
        { grep -v "^ctb_eco_trial," "$TRIAL_ROOT/runs/signoff.csv"; grep "^ctb_eco_trial," runs/signoff.csv; } \
            > "$TRIAL_ROOT/runs/signoff.csv.new" && mv "$TRIAL_ROOT/runs/signoff.csv.new" "$TRIAL_ROOT/runs/signoff.csv"
    elif [[ " $* " != *" --record "* ]]; then
        echo "runs/signoff.csv holds no figures of ctb_eco_trial: run make signoff with --record once"
        return 1
    fi
    (cd "$TRIAL_ROOT" && exec signoff run signoff/ctb_eco_trial.toml -j "$WHOLE_RUN_CORES" \
        --out "$OLDPWD/build/signoff/trial" "$@") &
    local run=$!
    peak_memory "$run" &
    local sampler=$!
    wait "$run"
    local status=$?
    wait "$sampler"
    if [[ " $* " == *" --record "* ]]; then
        { grep -v "^ctb_eco_trial," runs/signoff.csv; grep "^ctb_eco_trial," "$TRIAL_ROOT/runs/signoff.csv"; } \
            > runs/signoff.csv.new && mv runs/signoff.csv.new runs/signoff.csv
    fi
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF PASS" "$STEP_LOGS/signoff_trial.log"
}

# First revision
step build_first     make final
step clock_first     make clock-check
step layout_first    make layout-check
step spares_first    make spare-figures
step scan_first      make scan-check
step reset_xcheck    make -f tools/bench.mk reset-xcheck
step views_first     make views
start signoff_first  whole_run ctb first "$@"

# Second revision
step build_east      make east
step clock_east      make east-clock-check
step layout_east     make east-layout-check
step spares_east     make east-spare-figures
step scan_east       make east-scan-check
step pins            make pin-check
step views_east      make views-east
start signoff_east   whole_run ctb_east east "$@"

# 1 GHz grade of the first revision
step build_1ghz      make GRADE=1ghz final
step clock_1ghz      make GRADE=1ghz clock-check
step layout_1ghz     make GRADE=1ghz layout-check
step spares_1ghz     make GRADE=1ghz spare-figures
step scan_1ghz       make GRADE=1ghz scan-check
step pins_1ghz       make pin-check-1ghz
step views_1ghz      make GRADE=1ghz views
step pins_release    make pin-check-release
collect signoff_first
start signoff_1ghz   whole_run ctb_1ghz 1ghz "$@"

# Four-lane derivative
step build_4lane     make GRADE=4lane final
step clock_4lane     make GRADE=4lane clock-check
step layout_4lane    make GRADE=4lane layout-check
step spares_4lane    make GRADE=4lane spare-figures
step scan_4lane      make GRADE=4lane scan-check
step pins_4lane      make pin-check-4lane
step views_4lane     make GRADE=4lane views
collect signoff_east
start signoff_4lane  whole_run ctb_4lane 4lane "$@"

# Trial metal revision: the release commit of flow/eco/start_ctb.toml rebuilt
# in a checkout of its own and held to its digests, the release's own first
# revision held to them too, the change made, and every configuration's
# revision nets on M1 to M3
step eco_start       make eco-start
step eco_release     python3 scripts/eco_digest.py check --record flow/eco/start_ctb.toml \
                         --def build/flow/results/asap7/ctb/base/6_final.def \
                         --gds build/flow/results/asap7/ctb/base/6_final.gds
step eco_trial       make eco-trial
step revision_nets   make eco-check

# The whole sign-off runs only read what the builds have written, so each
# starts once its configuration is built and memory allows.
collect signoff_1ghz
start signoff_trial  trial_run "$@"
collect signoff_4lane
collect signoff_trial

summary
