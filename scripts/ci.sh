#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=()

# Run one step and count it
# A step whose key stands in signoff/pending is a listed miss when it fails, and still runs.
step() {
    local key=$1
    local name=$2
    shift 2
    echo "=== ${name} [${key}]"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- ${name}: pass ($((SECONDS - start)) s)"
    elif grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
        listed=$((listed + 1))
        echo "--- ${name}: FAIL, listed in signoff/pending ($((SECONDS - start)) s)"
        grep -E "^${key}[[:space:]]" signoff/pending
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "--- ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# Expect a check to fail on a bad input
expect_failure() {
    if "$@"; then
        echo "the check passed a bad input"
        return 1
    fi
    echo "failed on the bad input, as it must"
}

# Judge a sign-off verdict line
signoff_step() {
    local out=$1
    shift
    signoff run signoff/mfc.toml --out "${out}" "$@" 2>&1 | tee "${out}.log"
    local status=${PIPESTATUS[0]}
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "${out}.log" && [ "${status}" -eq 0 ]
}

mkdir -p build/ci

# Function: lock, design, bench and mutants
step signoff-function "sign-off function checks" signoff_step build/ci/function --only lock,design,bench,coverage,mutants

# Synthesis and its equivalence to the RTL
step synthesis "synthesis" make synth
step equiv-synth "equivalence of the synthesized netlist" make equiv

# Layout through placement
step layout-place "layout through placement" make flow-place
step floorplan-targets "floorplan and scan targets" make check-floorplan
step floorplan-targets-bad "floorplan check on a bad layout" make check-floorplan-bad

# Constraints and taps on the placed layout
step signoff-early "early sign-off on the placed layout" signoff_step build/ci/early --early build/flow/place/mfc.def

# Clock tree, routing and the final database
step layout-route "layout through detailed routing" make flow-final
step layout-checks "routed layout against the pending list" make check-layout
step equiv-final "equivalence of the routed netlist" make equiv-final
step vt-share "SLVT share of the routed design" tclsh scripts/check_vt.tcl build/flow/final/mfc.def
step vt-share-bad "SLVT check on a bad layout" expect_failure tclsh scripts/check_vt.tcl tests/cases/vt_over_limit.def
step clock-report "clock skew and insertion delay" make clock-report
step clock-report-bad "clock report on a bad tree" make clock-report-bad
step scan-shift "scan shift through every chain of the routed netlist" make scan-shift
step scan-shift-bad "scan shift check on a broken chain" make scan-shift-bad

# Four-state reset run
step four-state "four-state reset check" make four-state
step four-state-bad "four-state check without reset" make four-state-bad

echo
if [ ${failed} -gt 0 ]; then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "listed misses: ${listed}"
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
