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

# eco_run NAME ROOT OUT runs a metal revision's sign-off from the root of the
# patched copy of base revision 3, whose RTL, cases, design file, constraints
# and settings it judges. The copy's record of figures predates the metal
# revision, so NAME's rows are copied into it from this project's record, and
# with --record they are copied back. Two runs of a pair can start in the same
# second, and both rewrite the copy's record, so each copy is made under a lock.
copy_rows() {
    local name=$1 from=$2 to=$3
    flock "$STEP_LOGS/rows.lock" bash -c '{ grep -v "^$1," "$3"; grep "^$1," "$2"; } > "$3.$1" && mv "$3.$1" "$3"' \
        copy_rows "$name" "$from" "$to"
}

eco_run() {
    local name=$1 root=$2 out=$3
    shift 3
    if grep -q "^$name," runs/signoff.csv; then
        copy_rows "$name" runs/signoff.csv "$root/runs/signoff.csv" || return 1
    elif [[ " $* " != *" --record "* ]]; then
        echo "runs/signoff.csv holds no figures of $name: run make signoff with --record once"
        return 1
    fi
    (cd "$root" && exec signoff run "signoff/$name.toml" -j "$WHOLE_RUN_CORES" \
        --out "$OLDPWD/build/signoff/$out" "$@") &
    local run=$!
    peak_memory "$run" &
    local sampler=$!
    wait "$run"
    local status=$?
    wait "$sampler"
    if [[ " $* " == *" --record "* ]]; then
        copy_rows "$name" "$root/runs/signoff.csv" runs/signoff.csv || return 1
    fi
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF PASS" "$STEP_LOGS/signoff_$out.log"
}
METAL1_ROOT=build/eco/metal1

# First revision
step build_first     make final
step clock_first     make clock-check
step layout_first    make layout-check
step spares_first    make spare-figures
step scan_first      make scan-check
step reset_xcheck    make -f tools/bench.mk reset-xcheck
step views_first     make views
step models_first    make views-check
start signoff_first  whole_run ctb first "$@"

# Second revision
step build_east      make east
step clock_east      make east-clock-check
step layout_east     make east-layout-check
step spares_east     make east-spare-figures
step scan_east       make east-scan-check
step pins            make pin-check
step views_east      make views-east
step models_east     make views-check VIEW_RESULTS=$PWD/build/east/results/asap7/ctb/base VIEW_OUT=build/views/east
start signoff_east   whole_run ctb_east east "$@"

# 1 GHz grade of the first revision
step build_1ghz      make GRADE=1ghz final
step clock_1ghz      make GRADE=1ghz clock-check
step layout_1ghz     make GRADE=1ghz layout-check
step spares_1ghz     make GRADE=1ghz spare-figures
step scan_1ghz       make GRADE=1ghz scan-check
step pins_1ghz       make pin-check-1ghz
step views_1ghz      make GRADE=1ghz views
step models_1ghz     make GRADE=1ghz views-check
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
step models_4lane    make GRADE=4lane views-check
collect signoff_east
start signoff_4lane  whole_run ctb_4lane 4lane "$@"

# The base configurations equal the records that the metal revisions start
# from, and every base configuration's revision nets lie on M1 to M3.
base3_check() {
    python3 scripts/eco_digest.py check --record "flow/eco/base3_$1.toml" \
        --def "build/$2/results/asap7/ctb/base/6_final.def" --gds "build/$2/results/asap7/ctb/base/6_final.gds"
}
step base3_first     base3_check first flow
step base3_second    base3_check second east
step base3_1ghz      base3_check 1ghz 1ghz
step base3_4lane     base3_check 4lane 4lane
step revision_nets   make eco-check ECO_CHECKED="$(echo build/{flow,east,1ghz,4lane}/results/asap7/ctb/base/6_final.def)"

# Cases beside the twelve runs of each design file: the set hand-over and
# rule 2 at three and four lanes, and the revision case at metal revision 1
step wavefront       make -f tools/bench.mk bench BENCH_RUNS="commit_timing wider_above commit_after_error" BENCH_DIR=build/bench/wavefront
step wavefront_4lane make -f tools/bench.mk bench BENCH_LANES=4 BENCH_RUNS="commit_timing_4lane wider_above_4lane commit_after_error_4lane" \
                         BENCH_DIR=build/bench/wavefront_4lane
step revision_metal1 make -f tools/bench.mk bench BENCH_DEFINES=CTB_METAL_REV=1 BENCH_RUNS=ring_reset_base3_rev1 \
                         BENCH_DIR=build/bench/revision_metal1

# Metal revision 1 of all four configurations, built while the base
# configurations are judged: the checkout of base revision 3 built and held to
# its records, the committed change files as their generator writes them, the
# changes made and held to their records, the patched copy's synthesis, bench
# cases and mutants at three and four lanes, each own check, and the views
step metal1_starts   make metal1-starts
step metal1_changes  make metal1-change-check
step metal1_layouts  make metal1-layouts
step metal1_layout_records make metal1-layout-records
step metal1_copy     make metal1-copy
step metal1_synth    make metal1-synth
step metal1_released make metal1-released
step metal1_bench_4lane make metal1-bench-4lane-all
step metal1_released_4lane make metal1-released-4lane
step metal1_4state   make metal1-4state
step metal1_mutants  make metal1-mutants
step metal1_checks   make metal1-checks
step metal1_paths    make metal1-paths
step metal1_views    make metal1-views
step metal1_results  make metal1-results

# Two whole runs at a time, and never two four-lane runs together
collect signoff_1ghz
start signoff_metal1 eco_run ctb_metal1 "$METAL1_ROOT" metal1 "$@"
collect signoff_4lane
start signoff_east_metal1 eco_run ctb_east_metal1 "$METAL1_ROOT" east_metal1 "$@"
collect signoff_metal1
start signoff_1ghz_metal1 eco_run ctb_1ghz_metal1 "$METAL1_ROOT" 1ghz_metal1 "$@"
collect signoff_east_metal1
start signoff_4lane_metal1 eco_run ctb_4lane_metal1 "$METAL1_ROOT" 4lane_metal1 "$@"
collect signoff_1ghz_metal1
collect signoff_4lane_metal1

summary
