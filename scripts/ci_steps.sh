#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh
# Checks run on every landing
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# ============================================================================
# Steps
# ============================================================================

results=build/flow/results/ihp-sg13g2/cpd_locator/base
passed=0
failed=0
started=$SECONDS

step() {
    local name=$1
    shift
    local begun=$SECONDS
    echo "==== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "==== PASS $name ($((SECONDS - begun)) s)"
    else
        failed=$((failed + 1))
        echo "==== FAIL $name ($((SECONDS - begun)) s)"
    fi
}

# A copy of the pin map puts the upstream valid pin on the east edge, which
# the floorplan check must refuse.
rejects_wrong_pin_side() {
    local copy
    copy="$(mktemp -d)"
    sed 's/^``us_tvalid``\( *\)in   west /``us_tvalid``\1in   east /' doc/pin_map.rst >"$copy/pin_map.rst"
    if cmp -s doc/pin_map.rst "$copy/pin_map.rst"; then
        echo "the pin map no longer lists us_tvalid on the west edge"
        return 1
    fi
    PIN_MAP="$copy/pin_map.rst" CHECK_REPORT="$copy/findings.txt" \
        openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
    local status=$?
    [ $status -ne 0 ] && grep -q '^settings.pin_sides: us_tvalid is set on east, target west' "$copy/findings.txt"
}

mkdir -p build
step "generated test cases match the model" \
    python3 model/make_cases.py --check
step "sign-off: lock, design, bench, coverage and mutants" \
    signoff run signoff/cpd_locator.toml --only lock,design,bench,coverage,mutants
step "clock gate activity against the specification" \
    python3 scripts/gate_activity_check.py
step "activity check refuses a stuck gate enable" \
    bash scripts/gate_activity_selftest.sh
step "CORDIC range assertion refuses an out-of-range vector" \
    bash scripts/cordic_range_selftest.sh
step "butterfly arithmetic against its reference" \
    bash scripts/butterfly_check.sh
step "butterfly check refuses a wrong rounding constant" \
    bash scripts/butterfly_check_selftest.sh
step "flow through placement" \
    make --no-print-directory -f flow/flow.mk flow-place
step "placed database: constraints, macros, supplies" \
    openroad -exit -no_init -no_splash scripts/check_placed.tcl
step "sign-off: early, on the placed database" \
    signoff run signoff/cpd_locator.toml --early $results/3_place.odb
step "floorplan and scan targets" \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
step "floorplan check refuses a wrong pin side" \
    rejects_wrong_pin_side

echo "CI took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
