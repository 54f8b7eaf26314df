#!/usr/bin/env bash
# The derivative's outline stops seen to fail: the outline step's rule on the derivative's bad cases,
# and the floorplan check, with the derivative's configuration and limits, passing on its placed DEF and
# failing on two copies of it, one whose die is made release 1.9's 1.510:1 outline and one whose
# wch_valid pin stands beside bank 7, above the write-channel span.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
placed=${1:-build/deep/place/dsf_deep_top.def}
chains=${2:-build/deep/orfs/results/ihp-sg13g2/dsf_deep/base/chains.txt}
work=${WORK:-build/tests/outline_stops_deep}
macro=RM_IHPSG13_1P_512x64_c2_bm_bist
mkdir -p "$work"
status=0

# name, rows, sites, cell area, its run, the check that must stop it (empty: must pass)
export OUTLINE_MARGIN_SITES=55 OUTLINE_MARGIN_BOTTOM_TRACKS=45 OUTLINE_MARGIN_TOP_TRACKS=39
STOPS_MACRO=$macro STOPS_LIMITS=signoff/dsf_deep.limits.toml STOPS_CASES='
    {"planned core" 400 4726 728794.0 "run 128" ""}
    {"aspect off by two sites" 400 4724 728794.0 "run 128" "off 3:2"}
    {"399 rows at 3:2" 399 4713 728794.0 "run 128" "utilisation"}
    {"the estimate ahead of the trial" 400 4726 705000.0 "estimate" "utilisation"}
    {"die over the goal" 401 4737 728794.0 "run 128" "over the goal"}
' tclsh tests/floorplan/outline_stops.tcl || status=1
# release 1.10's 42-track margin, off the row grid
OUTLINE_MARGIN_BOTTOM_TRACKS=42 OUTLINE_MARGIN_TOP_TRACKS=42 STOPS_MACRO=$macro STOPS_LIMITS=signoff/dsf_deep.limits.toml \
    STOPS_CASES='{"bottom margin off the row grid" 400 4726 728794.0 "run 128" "whole number of rows"}' \
    tclsh tests/floorplan/outline_stops.tcl || status=1
unset OUTLINE_MARGIN_SITES OUTLINE_MARGIN_BOTTOM_TRACKS OUTLINE_MARGIN_TOP_TRACKS

if [ ! -f "$placed" ]; then
    echo "FAIL floorplan_deep no placed DEF $placed"
    exit 1
fi
python3 - "$placed" "$work/die_1_510.def" "$work/wch_valid_high.def" <<'PY' || { echo "FAIL floorplan_deep copies not made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"^DIEAREA .*$", text, re.M)
if not die:
    sys.exit("no DIEAREA")
open(sys.argv[2], "w").write(text[:die.start()] + "DIEAREA ( 0 0 ) ( 2329440 1542240 ) ;" + text[die.end():])
# wch_valid 30 um above the lower edge of bank 7
bank = re.search(r"^\s*- u_dsf\.u_buffer\.g_bank\\\[7\\\]\.u_bank\.u_macro \S+ \+ \w+ \( -?\d+ (-?\d+) \)", text, re.M)
pin = re.search(r"(- wch_valid \+ NET wch_valid.*?\+ PLACED \( (-?\d+) )(-?\d+)( \))", text, re.S)
if not bank or not pin:
    sys.exit("no bank 7 or wch_valid")
moved = text[:pin.start(3)] + str(int(bank.group(1)) + 30000) + text[pin.end(3):]
open(sys.argv[3], "w").write(moved)
PY
check() {
    python3 tests/floorplan/check_floorplan.py "$1" --config flow/deep/config.mk --limits signoff/dsf_deep.limits.toml \
        --macro $macro --chains "$chains"
}
for case in "die_1_510:the die of 2,329.44 x 1,542.24 um:off 3:2" "wch_valid_high:wch_valid beside bank 7:pin wch_valid"; do
    file=${case%%:*}
    rest=${case#*:}
    label=${rest%%:*}
    expected=${rest#*:}
    if check "$work/$file.def" > "$work/$file.log" 2>&1; then
        echo "FAIL floorplan_deep $label passed"
        status=1
    elif line=$(grep -m1 "^FAIL .*$expected" "$work/$file.log"); then
        echo "pass floorplan_deep stops on $label: ${line#FAIL }"
    else
        echo "FAIL floorplan_deep $label failed, but not on '$expected'"
        status=1
    fi
done
if check "$placed" > "$work/placed.log" 2>&1; then
    echo "pass floorplan_deep the placed layout: $(grep -m1 '^die ' "$work/placed.log")"
else
    echo "FAIL floorplan_deep the placed layout: $(grep -m1 '^FAIL' "$work/placed.log")"
    status=1
fi
exit $status
