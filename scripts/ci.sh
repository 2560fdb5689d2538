#!/usr/bin/env bash
# ==============================================================================
# ci.sh  -  the checks that run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/ci
mkdir -p "$STEP_LOGS"
source scripts/steps.sh

# A sign-off run exits 0 on PARTIAL or OPEN, where --only leaves checks out
# and open items stand in signoff/pending, and 1 on FAIL.

# ------------------------------------------------------------------------------
# Core shares
# ------------------------------------------------------------------------------
# Steps run side by side while the cores that they hold add up to no more than
# the machine has. Each layout step, with its early sign-off run, is pinned to
# a fifth of them, and the sign-off bench step, whose mutants are the largest
# share of the work, to two fifths.
threads=$((STEP_CORES / 5))
[ "$threads" -ge 1 ] || threads=1
bench_cores=$((2 * threads))
echo "$STEP_CORES cores: $threads for each layout step, $bench_cores for the sign-off bench"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Queued longest chain first. The first revision's global placement is built
# by place alone, and the steps after it only read it. The 1 GHz grade and
# the four-lane derivative each build their own synthesis and placement, and
# the bench steps use no layout. No two steps that run at once build the same
# file: rev0_write has a bench folder of its own, and metal1_bench_4lane
# follows metal1_bench in the same patched copy.

# Layout through global placement, with the sign-off bench beside it
queue -c "$threads"              place         make ci-place THREADS="$threads"
queue -c "$bench_cores"          bench         signoff run signoff/ctb.toml --only lock,design,bench,coverage,mutants \
                                                   -j "$bench_cores" --out build/signoff/ci
queue -c "$threads" -a place     east_early    make ci-east-early THREADS="$threads"
queue -c "$threads" -a place     early         make ci-early THREADS="$threads"
queue -c "$threads"              early_1ghz    make GRADE=1ghz ci-early THREADS="$threads"
queue -c "$threads"              early_4lane   make GRADE=4lane ci-early THREADS="$threads"
queue -a early_4lane             spares_4lane  make GRADE=4lane spare-figures SPARE_STAGE=3_3_place_gp THREADS="$threads"
queue -c "$threads" -a place     equivalence   make ci-equiv THREADS="$threads"
queue -c 2 -a place              scan          make ci-scan THREADS="$threads" SCAN_JOBS=2
queue -a place                   spares        make spare-figures SPARE_STAGE=3_3_place_gp THREADS="$threads"

# Function
queue -c "$threads"              bench_4lane   signoff run signoff/ctb_4lane.toml --only design,bench \
                                                   -j "$threads" --out build/signoff/ci_4lane
queue -c 2                       metal1_bench  make metal1-bench METAL1_JOBS=2
queue -c 2                       bench_metal1  make -f tools/bench.mk bench BENCH_DEFINES=CTB_METAL_REV=1 \
                                                   BENCH_RUNS=ring_reset_base3_rev1 BENCH_JOBS=2
queue -c 2                       bench_4state  make -f tools/bench.mk bench-4state BENCH_JOBS=2
queue                            reset_xcheck  make -f tools/bench.mk reset-xcheck BENCH_JOBS=1
queue                            model_test    make -f tools/bench.mk model-test
queue                            pin_compare   python3 tests/cases/pins/run_cases.py
queue                            pin_same      python3 tests/cases/pins_same/run_cases.py

# Cases beside the twelve runs: the four-lane bench of metal revision 1 in
# the patched copy, and on the main RTL a write of ones to ERROR at metal
# revision 0, the set hand-over cases (one after a CTU in error) and rule 2,
# the four-lane ring reset, and the four-lane revision case at metal revision
# 1, which no design file runs
queue -c 2 -a metal1_bench       metal1_bench_4lane  make metal1-bench-4lane METAL1_JOBS=2
queue -c 2                       rev0_write    make -f tools/bench.mk bench BENCH_RUNS=errors_write_rev0 \
                                                   BENCH_DIR=build/bench/rev0_write BENCH_JOBS=2
queue -c 2                       wavefront     make -f tools/bench.mk bench BENCH_RUNS="commit_timing wider_above commit_after_error" \
                                                   BENCH_DIR=build/bench/wavefront BENCH_JOBS=2
queue -c 2                       ring_reset_4lane  make -f tools/bench.mk bench BENCH_LANES=4 \
                                                   BENCH_RUNS="ring_reset_4lane commit_timing_4lane wider_above_4lane commit_after_error_4lane" \
                                                   BENCH_DIR=build/bench/ring_reset_4lane BENCH_JOBS=2
queue -c 2                       metal1_4lane  make -f tools/bench.mk bench BENCH_LANES=4 \
                                                   BENCH_DEFINES="CTB_LANES=4 CTB_METAL_REV=1" \
                                                   BENCH_RUNS=ring_reset_base3_rev1_4lane \
                                                   BENCH_DIR=build/bench/metal1_4lane BENCH_JOBS=2

run_queue
summary
