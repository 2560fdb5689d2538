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
# so each takes a third of the cores.
WHOLE_RUN_CORES=${WHOLE_RUN_CORES:-5}

whole_run() {
    signoff run "signoff/$1.toml" -j "$WHOLE_RUN_CORES" --out "build/signoff/$2" "${@:3}"
    grep -q "^SIGNOFF PASS" "$STEP_LOGS/signoff_$2.log"
}

# First revision
step build_first     make final
step clock_first     make clock-check
step layout_first    make layout-check
step scan_first      make scan-check
step reset_xcheck    make -f tools/bench.mk reset-xcheck
step views_first     make views
start signoff_first  whole_run ctb first "$@"

# Second revision
step build_east      make east
step clock_east      make east-clock-check
step layout_east     make east-layout-check
step scan_east       make east-scan-check
step pins            make pin-check
step views_east      make views-east
start signoff_east   whole_run ctb_east east "$@"

# 1 GHz grade of the first revision
step build_1ghz      make GRADE=1ghz final
step clock_1ghz      make GRADE=1ghz clock-check
step layout_1ghz     make GRADE=1ghz layout-check
step scan_1ghz       make GRADE=1ghz scan-check
step pins_1ghz       make pin-check-1ghz
step views_1ghz      make GRADE=1ghz views
step pins_release    make pin-check-release
start signoff_1ghz   whole_run ctb_1ghz 1ghz "$@"

# The whole sign-off runs only read what the builds have written, so each
# starts once its configuration is built and they run side by side.
collect signoff_first
collect signoff_east
collect signoff_1ghz

summary
