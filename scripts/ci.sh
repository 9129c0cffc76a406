#!/usr/bin/env bash
# continuous integration steps; each step's verdict is counted and a failed step fails the run
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step "reference model" python3 -m pytest -q model/test_model.py
step "signoff lock, design, bench, mutants, coverage" \
    signoff run signoff/vpe.toml --only lock,design,bench,mutants,coverage --out "$out/ci_function"
step "store DRC check on a bad and a good layout" python3 -m pytest -q tests/test_check_store_drc.py
step "flow through placement" make ci-place
step "reset, clock-controller and store-read simulations" make checks
step "signoff early on the placed design" \
    signoff run signoff/vpe.toml --early build/vpe/placed.odb --out "$out/ci_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
