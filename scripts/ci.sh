#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: > "${results}"

# Run one step and record its result
# A failed step is a listed miss only when its check names the item that missed in the
# file CI_MISS (the step's key, or the key with one more part) and signoff/pending has a
# row with exactly that key. A failure that names no item, such as a crash, a missing
# report or a netlist that the checker finds to differ, is never listed.
pending=signoff/pending
misses=build/ci/misses
step() {
    local key=$1
    local name=$2
    shift 2
    echo "=== ${name} [${key}]"
    mkdir -p "${misses}"
    local miss=${misses}/${key//\//.}
    rm -f "${miss}"
    local start=$SECONDS
    if CI_KEY=${key} CI_MISS=${miss} "$@"; then
        echo "pass ${name}" >> "${results}"
        echo "--- ${name}: pass ($((SECONDS - start)) s)"
        return
    fi

    local item=""
    if [ -f "${miss}" ]; then
        item=$(cat "${miss}")
    fi
    local row=""
    if [ "${item}" = "${key}" ] || [ "${item#"${key}/"}" != "${item}" ]; then
        row=$(awk -v item="${item}" '$1 == item' "${pending}" 2>/dev/null)
    fi
    if [ -n "${row}" ]; then
        echo "listed ${name}" >> "${results}"
        echo "--- ${name}: FAIL, ${item} listed in ${pending} ($((SECONDS - start)) s)"
        echo "${row}"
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

# Expect a step to be recorded as RESULT against the rows of a pending file
expect_step() {
    local expected=$1
    local rows=$2
    shift 2
    local scratch
    scratch=$(mktemp -d)
    ( results=${scratch}/results.txt misses=${scratch}/misses pending=${rows}; : > "${results}"; step "$@" )
    local recorded
    recorded=$(cut -d' ' -f1 "${scratch}/results.txt")
    rm -rf "${scratch}"
    if [ "${recorded}" != "${expected}" ]; then
        echo "expected the step to be recorded as ${expected}, recorded as ${recorded:-nothing}"
        return 1
    fi
    echo "recorded as ${expected}, as it must"
}

# Judge one item of a corner's clock report, such as core_clk-skew at SS
# Only a verdict line of the item can make it a listed miss; no report or no line fails.
clock_item() {
    local report=$1/clock_$2.rpt
    local clock=${3%-*}
    local quantity=${3##*-}
    if [ "${quantity}" = insertion ]; then
        quantity="insertion delay"
    fi
    local line
    line=$(grep -E "^clock_report: (PASS|FAIL) ${clock} ${quantity} " "${report}" 2>/dev/null)
    if [ -z "${line}" ] || [ "$(echo "${line}" | wc -l)" -ne 1 ]; then
        echo "${report} holds no single verdict for ${clock} ${quantity}"
        return 1
    fi
    echo "${line}"
    if [ "${line#clock_report: PASS }" != "${line}" ]; then
        return 0
    fi
    echo "${CI_KEY}" > "${CI_MISS}"
    return 1
}

# Give the key of a layout item, such as layout-slack/base/setup/func/SS
# 1 item (slack/setup/func), 2 revision, 3 corner
layout_key() {
    local name=${1%%/*}
    local rest=""
    if [ "${name}" != "$1" ]; then
        rest=/${1#*/}
    fi
    echo "layout-${name}/$2${rest}/$3"
}

# Judge the item of a corner's layout report that the step's key names
# Only a verdict line of the item can make it a listed miss; no report or no line fails.
layout_item() {
    local report=$1/layout_$2.rpt
    local line
    line=$(grep -E "^check_layout: (PASS|FAIL) ${CI_KEY}: " "${report}" 2>/dev/null)
    if [ -z "${line}" ] || [ "$(echo "${line}" | wc -l)" -ne 1 ]; then
        echo "${report} holds no single verdict for ${CI_KEY}"
        return 1
    fi
    echo "${line}"
    if [ "${line#check_layout: PASS }" != "${line}" ]; then
        return 0
    fi
    echo "${CI_KEY}" > "${CI_MISS}"
    return 1
}

# Run an equivalence proof and judge its verdict
# A run without an answer names the item KEY/inconclusive; a netlist that differs and every
# other failure name none.
equiv_step() {
    local verdict=$1/verdict
    shift
    rm -f "${verdict}"
    if "$@"; then
        return 0
    fi
    local word
    word=$(cat "${verdict}" 2>/dev/null)
    echo "equivalence verdict: ${word:-none}"
    if [ "${word}" = inconclusive ]; then
        echo "${CI_KEY}/inconclusive" > "${CI_MISS}"
    fi
    return 1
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
    step layout-checks "routed layout reports at each corner" make layout-reports
    for corner in ${layout_corners}; do
        for item in ${layout_items}; do
            local key
            key=$(layout_key "${item}" base "${corner}")
            step "${key}" "layout ${item} at ${corner}" layout_item build/flow/final "${corner}"
        done
    done
    step layout-checks-bad "layout check on constraints that the layout misses" make check-layout-bad
    step layout-items-bad "layout items against the pending rows on the missed constraints" layout_items_bad
    step equiv-final "equivalence of the routed netlist" make equiv-final THREADS=4
    step vt-share "SLVT share of the routed design" tclsh scripts/check_vt.tcl build/flow/final/mfc.def
    step vt-share-bad "SLVT check on a bad layout" expect_failure tclsh scripts/check_vt.tcl tests/cases/vt_over_limit.def
    rm -f build/flow/final/clock_*.rpt
    step clock-report "clock reports at each corner" make clock-reports
    for corner in ${clock_corners}; do
        for item in ${clock_items}; do
            step "clock-report/${item}/${corner}" "clock ${item} at ${corner}" clock_item build/flow/final "${corner}" "${item}"
        done
    done
    step clock-slew "clock-pin slew at TT" make clock-slew
    step clock-report-bad "clock report and slew check on bad trees" make clock-report-bad
    step clock-items-bad "clock items against the pending rows on the bad tree" clock_items_bad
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
    step eco-equiv-final "equivalence of the ECO's routed netlist" equiv_step build/eco/equiv/final make eco-equiv-final THREADS=4
    step eco-equiv-final-bad "ECO equivalence step on a netlist with one gate changed" equiv_bad
}

# See a listed clock item cover that item alone
# The case's rows list the whole report and core_clk skew at SS. The bad tree misses the
# skew aim at every corner in its first reports and the insertion delay aim in its second.
# The skew at SS must be listed, and the skew at FF, the insertion delay at SS and the skew
# at a corner without a report must fail.
clock_items_bad() {
    local rows=tests/cases/clock_report_bad/pending
    local reports=build/flow/clock_bad
    expect_step listed ${rows} clock-report/core_clk-skew/SS "skew at SS" clock_item ${reports}/skew SS core_clk-skew &&
    expect_step fail ${rows} clock-report/core_clk-skew/FF "skew at FF" clock_item ${reports}/skew FF core_clk-skew &&
    expect_step fail ${rows} clock-report/core_clk-insertion/SS "insertion delay at SS" \
        clock_item ${reports}/insertion SS core_clk-insertion &&
    expect_step fail ${rows} clock-report/core_clk-skew/SS "skew at SS without a report" \
        clock_item ${reports}/none SS core_clk-skew
}

# See a row of one layout excuse no item of another
# The base layout misses setup at SS under the case's constraints. The first rows list the
# reports step and the ECO layout's setup at SS, so the base item must fail; the second list
# the base item itself, which must then be listed. Its hold at SS must pass, and an item at a
# corner without a report must fail.
layout_items_bad() {
    local rows=tests/cases/layout_slack_bad
    local reports=build/flow/layout_bad
    expect_step fail ${rows}/eco_rows layout-slack/base/setup/func/SS "base setup at SS under an ECO row" \
        layout_item ${reports} SS &&
    expect_step listed ${rows}/base_rows layout-slack/base/setup/func/SS "base setup at SS under its own row" \
        layout_item ${reports} SS &&
    expect_step pass ${rows}/eco_rows layout-slack/base/hold/func/SS "base hold at SS" \
        layout_item ${reports} SS &&
    expect_step fail ${rows}/base_rows layout-slack/base/setup/func/FF "base setup at a corner without a report" \
        layout_item ${reports} FF
}

# See the ECO equivalence step fail on a netlist that differs
# The case's rows list the whole step and its run without an answer.
equiv_bad() {
    expect_step fail tests/cases/equiv_bad/pending eco-equiv-final "ECO equivalence on the gate-change case" \
        equiv_step build/equiv/bad make equiv-bad THREADS=1 || return 1
    grep -qx not-equivalent build/equiv/bad/verdict || {
        echo "the gate-change case ended without the verdict not-equivalent"
        return 1
    }
}

# Clock report items, each judged at each corner
clock_corners="SS FF"
clock_items="core_clk-skew core_clk-insertion axi_clk-skew axi_clk-insertion"

# Layout check items of the base layout, each judged at each corner
layout_corners="SS FF"
layout_items="sdc-matches constrained macros supply unrouted drc slack/setup/func slack/hold/func slack/setup/shift slack/hold/shift limits"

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
sed -n 's/^listed /listed: /p' "${results}"
echo "listed misses: ${listed}"
echo "${passed} passed, ${failed} failed in $((SECONDS - start)) s"
expected=$((29 + $(echo ${clock_corners} | wc -w) * $(echo ${clock_items} | wc -w) \
    + $(echo ${layout_corners} | wc -w) * $(echo ${layout_items} | wc -w)))
if [ "$((passed + failed + listed))" -ne "${expected}" ]; then
    echo "ci: $((passed + failed + listed)) steps recorded, ${expected} expected"
    exit 1
fi
[ "${failed}" -eq 0 ]
