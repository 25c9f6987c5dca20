#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "CI step: $name"
    if "$@"; then
        echo "CI step passed: $name"
        passed=$((passed + 1))
    else
        echo "CI step FAILED: $name"
        failed=$((failed + 1))
    fi
}

# Judge the lock, the design description, the bench, coverage and the mutants
step "signoff lock, design, bench, coverage and mutants" \
    signoff run signoff/gila_hdr.toml --only lock,design,bench,coverage,mutants -j 12 --out build/ci/function

# Run short bench cases with the RTL's assertions on
step "assertion simulation" \
    scripts/assertion_sim.sh rtl build/ci/assertion_sim

# Take the flow to global placement and check it
step "flow to placement with floorplan, constraint and early sign-off checks" \
    scripts/ci_flow.sh

echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
