#!/usr/bin/env bash
# ==============================================================================
# ci.sh  -  the checks that run on every landing
# ==============================================================================
# Every step runs even after a failure, so one log lists them all. A step that
# cannot run fails like one that finds a fault.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - started)) s"
        tail -25 "build/ci/$name.log"
    fi
}

# A sign-off run exits 0 on PARTIAL or OPEN, where --only leaves checks out
# and open items stand in signoff/pending, and 1 on FAIL.

# Function
step model_test     make -f tools/bench.mk model-test
step bench          signoff run signoff/ctb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step bench_poppy    make -f tools/bench.mk bench-poppy
step reset_xcheck   make -f tools/bench.mk reset-xcheck

# Layout through global placement
step place          make ci-place
step equivalence    make ci-equiv
step scan           make ci-scan
step early          make ci-early

echo
for name in "${failures[@]}"; do
    echo "failed: $name (build/ci/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
