#!/usr/bin/env bash
# The outline's stops seen to fail: the outline step's rule on its bad cases, and the floorplan check on
# a copy of the placed DEF whose rows are made a 349-row core of 4,100 sites (floorplan document,
# section Outline). Each must name its fault; the placed DEF itself must pass the aspect check.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
placed=${1:-build/dsf/place/dsf_top.def}
work=${WORK:-build/tests/outline_stops}
mkdir -p "$work"
status=0

tclsh tests/floorplan/outline_stops.tcl || status=1

if [ ! -f "$placed" ]; then
    echo "FAIL floorplan_aspect no placed DEF $placed"
    exit 1
fi
python3 - "$placed" "$work/rows_349x4100.def" <<'PY' || { echo "FAIL floorplan_aspect copy not made"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
rows = re.findall(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
if not rows:
    sys.exit("no rows")
name, site, x, y, _, _, step = rows[0]
first = re.search(r"^ROW .*$", text, re.M).start()
last = list(re.finditer(r"^ROW .*\n", text, re.M))[-1].end()
made = "".join(f"ROW ROW_{i} {site} {x} {int(y) + i * 3780} {'N' if i % 2 == 0 else 'FS'} DO 4100 BY 1 STEP {step} 0 ;\n"
               for i in range(349))
open(sys.argv[2], "w").write(text[:first] + made + text[last:])
PY
check() {
    python3 tests/floorplan/check_floorplan.py "$1" --config flow/config.mk --limits signoff/dsf.limits.toml
}
if check "$work/rows_349x4100.def" > "$work/rows_349x4100.log" 2>&1; then
    echo "FAIL floorplan_aspect the 349-row core of 4,100 sites passed"
    status=1
elif line=$(grep -m1 "^FAIL .*off 3:2" "$work/rows_349x4100.log"); then
    echo "pass floorplan_aspect stops on the 349-row core of 4,100 sites: ${line#FAIL }"
else
    echo "FAIL floorplan_aspect the 349-row core of 4,100 sites failed, but not on its aspect"
    status=1
fi
check "$placed" > "$work/placed.log" 2>&1
if grep -q "off 3:2" "$work/placed.log"; then
    echo "FAIL floorplan_aspect the placed core: $(grep -m1 'off 3:2' "$work/placed.log")"
    status=1
else
    echo "pass floorplan_aspect the placed core: $(grep -m1 '^die ' "$work/placed.log")"
fi
exit $status
