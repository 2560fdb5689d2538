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

# Function
step model_test     make -f tools/bench.mk model-test
step bench          signoff run signoff/ctb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step bench_4state   make -f tools/bench.mk bench-4state
step bench_4lane    signoff run signoff/ctb_4lane.toml --only design,bench --out build/signoff/ci_4lane
step bench_metal1   make -f tools/bench.mk bench BENCH_DEFINES=CTB_METAL_REV=1 BENCH_RUNS=ring_reset_rev1
step metal1_bench   make metal1-bench
step reset_xcheck   make -f tools/bench.mk reset-xcheck

# Layout through global placement
step place          make ci-place
step spares         make spare-figures SPARE_STAGE=3_3_place_gp
step equivalence    make ci-equiv
step scan           make ci-scan
step early          make ci-early
step east_early     make ci-east-early
step early_1ghz     make GRADE=1ghz ci-early
step early_4lane    make GRADE=4lane ci-early
step spares_4lane   make GRADE=4lane spare-figures SPARE_STAGE=3_3_place_gp
step pin_compare    python3 tests/cases/pins/run_cases.py
step pin_same       python3 tests/cases/pins_same/run_cases.py

summary
