#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: > "${results}"

# Run one step and record its result
# A step whose key stands in signoff/pending is a listed miss when it fails, and still runs.
step() {
    local key=$1
    local name=$2
    shift 2
    echo "=== ${name} [${key}]"
    local start=$SECONDS
    if "$@"; then
        echo "pass ${name}" >> "${results}"
        echo "--- ${name}: pass ($((SECONDS - start)) s)"
    elif grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
        echo "listed ${name}" >> "${results}"
        echo "--- ${name}: FAIL, listed in signoff/pending ($((SECONDS - start)) s)"
        grep -E "^${key}[[:space:]]" signoff/pending
    else
        echo "fail ${name}" >> "${results}"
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
    signoff run signoff/mfc.toml -j "${SIGNOFF_CORES}" --out "${out}" "$@" 2>&1 | tee "${out}.log"
    local status=${PIPESTATUS[0]}
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "${out}.log" && [ "${status}" -eq 0 ]
}

# Function checks and four-state runs, beside the layout
# The layout takes 8 threads and the sign-off command 6. The synthesis equivalence
# (3 threads) overlaps only the first minutes of the layout, and the layout lane is
# done well before the function checks, whose bench runs and mutants set the time.
SIGNOFF_CORES=6
function_lane() {
    step signoff-function "sign-off function checks" signoff_step build/ci/function --only lock,design,bench,coverage,mutants
    step rtl-checks "bench runs with the internal checkers" make rtl-checks THREADS=3
    step four-state "four-state reset check" make four-state THREADS=3
    step four-state-bad "four-state check without reset" make four-state-bad THREADS=3
}

# Synthesis, then its equivalence beside the layout
layout_lane() {
    step synthesis "synthesis" make synth THREADS=8
    step equiv-synth "equivalence of the synthesized netlist" make equiv THREADS=3 > build/ci/equiv-synth.log 2>&1 &
    local equiv=$!
    eco_synthesis > build/ci/eco-synth.log 2>&1 &
    local eco=$!

    step layout-place "layout through placement" make flow-place
    step floorplan-targets "floorplan and scan targets" make check-floorplan
    step floorplan-targets-bad "floorplan check on a bad layout" make check-floorplan-bad
    step signoff-early "early sign-off on the placed layout" signoff_step build/ci/early --early build/flow/place/mfc.def

    step layout-route "layout through detailed routing" make flow-final flow-final-timing

    # The ECO (one thread) starts from the routed database beside the base layout's own checks
    wait ${eco}
    eco_layout > build/ci/eco-layout.log 2>&1 &
    local eco_layout=$!
    step layout-checks "routed layout against the pending list" make check-layout
    step equiv-final "equivalence of the routed netlist" make equiv-final THREADS=4
    step vt-share "SLVT share of the routed design" tclsh scripts/check_vt.tcl build/flow/final/mfc.def
    step vt-share-bad "SLVT check on a bad layout" expect_failure tclsh scripts/check_vt.tcl tests/cases/vt_over_limit.def
    step clock-report "clock skew and insertion delay" make clock-report
    step clock-slew "clock-pin slew at TT" make clock-slew
    step clock-report-bad "clock report and slew check on bad trees" make clock-report-bad
    step scan-shift "scan shift through every chain of the routed netlist" make scan-shift THREADS=4
    step scan-shift-bad "scan shift check on a broken chain" make scan-shift-bad THREADS=4

    wait ${equiv} ${eco_layout}
    cat build/ci/equiv-synth.log
    cat build/ci/eco-synth.log
    cat build/ci/eco-layout.log
}

# The eco revision: its synthesis and equivalence beside the base layout, then the ECO on
# the routed base database and the equivalence of its netlist
eco_synthesis() {
    step eco-synth "synthesis of the eco revision" make eco-synth THREADS=3
    step eco-equiv "equivalence of the eco synthesized netlist" make eco-equiv THREADS=3
}
eco_layout() {
    step eco-patch "functional patch of the late change" make eco-patch
    step eco-layout "ECO on the routed base database" make eco-layout
    step eco-equiv-final "equivalence of the ECO's routed netlist" make eco-equiv-final THREADS=4
}

# Run both lanes, each line tagged with its lane
start=$SECONDS
function_lane 2>&1 | sed -u 's/^/[function] /' &
function_pid=$!
layout_lane 2>&1 | sed -u 's/^/[layout] /' &
layout_pid=$!
wait ${function_pid} ${layout_pid}

# Count the results
passed=$(grep -c '^pass ' "${results}")
failed=$(grep -c '^fail ' "${results}")
listed=$(grep -c '^listed ' "${results}")
echo
if [ "${failed}" -gt 0 ]; then
    sed -n 's/^fail /failed: /p' "${results}"
fi
echo "listed misses: ${listed}"
echo "${passed} passed, ${failed} failed in $((SECONDS - start)) s"
expected=25
if [ "$((passed + failed + listed))" -ne "${expected}" ]; then
    echo "ci: $((passed + failed + listed)) steps recorded, ${expected} expected"
    exit 1
fi
[ "${failed}" -eq 0 ]
