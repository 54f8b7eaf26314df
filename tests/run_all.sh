#!/usr/bin/env bash
# The project's test command: sign-off's function checks on the sources, the flow through placement
# with its checks and equivalence proof, the early sign-off run on the placed layout (both at the
# 160 MHz grade's constraints, which the layout is built to), the
# project's own tests, and the function checks and grant traces of the ECO and metal revisions on
# their patched copies, and the same checks of the derivative dsf_deep at its one grade, with the
# function checks and grant traces of its ECO revision.
# Each step counts once; the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "pass  $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
        failed=$((failed + 1))
        failed_steps+=("$name")
    fi
}


step function signoff run signoff/dsf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step units tests/units/run.sh
step pairing tests/pairing/run.sh
step citations tests/docs/run.sh
step lef_antenna tests/handoff/lef_antenna_test.sh
step grant_trace tests/grant_trace/run.sh
step power_classes tests/power/run.sh
step sram_window tests/sram_window/run.sh
step flow make ci-flow
step floorplan make check-floorplan
step outline_stops tests/floorplan/stops.sh
step early signoff run signoff/dsf_160.toml --early build/dsf/place/dsf_top.def --out build/signoff/ci-early
step scan_shift tests/scan/scan_shift.sh build/dsf/gplace/dsf_top.v
step four_state tests/xprop/four_state.sh build/dsf/synth/dsf_top.v
step eco_source make eco-source
step eco_function signoff run signoff/dsf_eco.toml --only lock,design,bench --out build/signoff/ci-eco-function
step eco_grant_trace env ECO_RTL=build/eco/src/rtl tests/grant_trace/run.sh
step metal_source make metal-source
step metal_function signoff run signoff/dsf_metal.toml --only lock,design,bench --out build/signoff/ci-metal-function
step metal_grant_trace env METAL_RTL=build/metal/src/rtl tests/grant_trace/run.sh
step deep_function signoff run signoff/dsf_deep.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-deep-function
step deep_grant_trace env DEEP=1 tests/grant_trace/run.sh
step deep_flow make deep-ci-flow
step deep_floorplan make deep-check-floorplan
step deep_outline_stops tests/floorplan/stops_deep.sh
step deep_early signoff run signoff/dsf_deep.toml --early build/deep/place/dsf_deep_top.def --out build/signoff/ci-deep-early
step deep_scan_shift env DEEP=1 WORK=build/tests/scan_shift_deep tests/scan/scan_shift.sh build/deep/gplace/dsf_deep_top.v \
    build/deep/orfs/results/ihp-sg13g2/dsf_deep/base/chains.txt
step deep_four_state env DEEP=1 WORK=build/tests/four_state_deep tests/xprop/four_state.sh build/deep/synth/dsf_deep_top.v
step deep_eco_source make deep-eco-source
step deep_eco_function signoff run signoff/dsf_deep_eco.toml --only lock,design,bench --out build/signoff/ci-deep-eco-function
step deep_eco_grant_trace env DEEP=1 ECO_RTL=build/deep_eco/src/rtl tests/grant_trace/run.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
