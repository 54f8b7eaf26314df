#!/usr/bin/env bash
# The outline's stops seen to fail: the outline step's rule on its bad cases, and the floorplan check on
# a copy of the placed DEF whose die is made release 1.9's 1.512:1 outline (floorplan document,
# section Outline). Each must name its fault; the placed DEF itself must pass the aspect check.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
placed=${1:-build/dsf/place/dsf_top.def}
work=${WORK:-build/tests/outline_stops}
mkdir -p "$work"
status=0

tclsh tests/floorplan/outline_stops.tcl || status=1
# release 1.10's 36-track bottom margin kept under the 350-row core is on the row grid; 28 tracks are not
OUTLINE_MARGIN_SITES=47 OUTLINE_MARGIN_BOTTOM_TRACKS=28 OUTLINE_MARGIN_TOP_TRACKS=37 \
    STOPS_CASES='{"bottom margin off the row grid" 350 4126 724780.0 "run 122" "whole number of rows"}' \
    tclsh tests/floorplan/outline_stops.tcl || status=1

if [ ! -f "$placed" ]; then
    echo "FAIL floorplan_aspect no placed DEF $placed"
    exit 1
fi
python3 - "$placed" "$work/die_1_512.def" <<'PY' || { echo "FAIL floorplan_aspect copy not made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r"^DIEAREA .*$", text, re.M)
if not die:
    sys.exit("no DIEAREA")
open(sys.argv[2], "w").write(text[:die.start()] + "DIEAREA ( 0 0 ) ( 2034720 1345680 ) ;" + text[die.end():])
PY
check() {
    python3 tests/floorplan/check_floorplan.py "$1" --config flow/config.mk --limits signoff/dsf.limits.toml
}
if check "$work/die_1_512.def" > "$work/die_1_512.log" 2>&1; then
    echo "FAIL floorplan_aspect the die of 2,034.72 x 1,345.68 um passed"
    status=1
elif line=$(grep -m1 "^FAIL .*off 3:2" "$work/die_1_512.log"); then
    echo "pass floorplan_aspect stops on the die of 2,034.72 x 1,345.68 um: ${line#FAIL }"
else
    echo "FAIL floorplan_aspect the die of 2,034.72 x 1,345.68 um failed, but not on its aspect"
    status=1
fi
check "$placed" > "$work/placed.log" 2>&1
if grep -q "off 3:2" "$work/placed.log"; then
    echo "FAIL floorplan_aspect the placed die: $(grep -m1 'off 3:2' "$work/placed.log")"
    status=1
else
    echo "pass floorplan_aspect the placed die: $(grep -m1 '^die ' "$work/placed.log")"
fi
exit $status
