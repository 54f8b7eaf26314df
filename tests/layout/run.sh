#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
final=$(realpath -ms "${1:-build/dsf/final}")
work=$(realpath -ms "${LAYOUT_CHECK_DIR:-build/layout}")
tests=$root/tests/layout
cd "$root"
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.status

# the derivative's final folder names its files after dsf_deep_top and holds the 512-word banks
design=${LAYOUT_DESIGN:-dsf_top}
export LAYOUT_MACRO=${LAYOUT_MACRO:-RM_IHPSG13_1P_256x64_c2_bm_bist}
export LAYOUT_ODB=$final/$design.odb
export LAYOUT_SDC=$root/constraints/dsf_func.sdc

# two lanes of one thread each
check() {
    local log=$work/$1.log
    shift
    timeout 240 "$@" > "$log" 2>&1
    echo $? > "$log.status"
}

(
    LAYOUT_CORNER=slow LAYOUT_SPEF=$final/${design}_slow.spef check clock_slow openroad -exit -no_init -threads 1 "$tests/clock_tree.tcl"
    check utilisation python3 "$tests/utilisation.py" "$final/$design.def"
) &
(
    LAYOUT_CORNER=fast LAYOUT_SPEF=$final/${design}_fast.spef check clock_fast openroad -exit -no_init -threads 1 "$tests/clock_tree.tcl"
    check io_registers openroad -exit -no_init -threads 1 "$tests/io_registers.tcl"
    check ties openroad -exit -no_init -threads 1 "$tests/ties.tcl"
) &
wait

# A check passes only with its own pass line and a clean exit. A crash, a time-out or a missing file fails.
status=0
for entry in utilisation:utilisation clock_slow:clock_tree_slow clock_fast:clock_tree_fast \
    io_registers:io_registers ties:ties; do
    log=$work/${entry%%:*}.log
    name=${entry#*:}
    line=$(grep -E "^(pass|FAIL) $name " "$log" 2>/dev/null | tail -1)
    code=$(cat "$log.status" 2>/dev/null || echo none)
    if [ -z "$line" ]; then
        line="FAIL $name no result (exit $code, $log)"
    elif [ "$code" != 0 ] && [ "${line%% *}" = pass ]; then
        line="FAIL $name exit $code after its pass line ($log)"
    fi
    echo "$line"
    [ "${line%% *}" = pass ] || status=1
done
exit $status
