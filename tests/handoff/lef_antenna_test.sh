#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
good=${1:-tests/handoff/sample.lef}
work=${WORK:-build/tests/lef_antenna}
check="python3 tests/handoff/lef_antenna.py"
mkdir -p "$work"
status=0

if [ ! -f "$good" ]; then
    echo "FAIL lef_antenna_test missing $good"
    exit 1
fi

# the given LEF must pass
$check "$good" > "$work/good.log" 2>&1
code=$?
line=$(grep -m1 "^pass lef_antenna " "$work/good.log")
if [ "$code" = 0 ] && [ -n "$line" ]; then
    echo "pass lef_antenna_test the given LEF: ${line#pass lef_antenna }"
else
    echo "FAIL lef_antenna_test $good gave exit $code ($work/good.log)"
    status=1
fi

# copy without the figures of the first signal pin that has them
stripped=$work/stripped.lef
awk '
    $1 == "PIN" && NF == 2 { inside = 1; count = 0; name = $2; supply = 0; figures = 0 }
    inside {
        block[++count] = $0
        if ($1 == "USE" && ($2 == "POWER" || $2 == "GROUND")) supply = 1
        if ($1 == "ANTENNAGATEAREA" || $1 == "ANTENNADIFFAREA") figures = 1
        if ($1 == "END" && $2 == name) {
            strip = !done && !supply && figures
            for (i = 1; i <= count; i++) {
                split(block[i], words, " ")
                if (!(strip && (words[1] == "ANTENNAGATEAREA" || words[1] == "ANTENNADIFFAREA"))) print block[i]
            }
            if (strip) { done = 1; print name > "/dev/stderr" }
            inside = 0
        }
        next
    }
    { print }' "$good" > "$stripped" 2> "$work/stripped.txt"
pin=$(cat "$work/stripped.txt")
if [ -z "$pin" ] || cmp -s "$good" "$stripped"; then
    echo "FAIL lef_antenna_test no pin with figures found in $good"
    exit 1
fi

# the copy must fail on that pin
$check "$stripped" > "$work/stripped.log" 2>&1
code=$?
line=$(grep -m1 -F "FAIL lef_antenna $stripped pin $pin " "$work/stripped.log")
if [ "$code" = 1 ] && [ -n "$line" ]; then
    echo "pass lef_antenna_test negative control: the copy without figures on $pin is refused as it must be (${line#FAIL lef_antenna $stripped })"
else
    echo "FAIL lef_antenna_test the copy without figures on $pin gave exit $code ($work/stripped.log)"
    status=1
fi

# so must the sample without any figures, and a missing LEF
for bad in tests/handoff/sample_bare.lef "$work/none.lef"; do
    $check "$bad" > "$work/bad.log" 2>&1
    code=$?
    line=$(grep -m1 -F "FAIL lef_antenna $bad " "$work/bad.log")
    if [ "$code" = 1 ] && [ -n "$line" ]; then
        echo "pass lef_antenna_test negative control: $bad is refused as it must be (${line#FAIL lef_antenna $bad })"
    else
        echo "FAIL lef_antenna_test $bad gave exit $code ($work/bad.log)"
        status=1
    fi
done
exit $status
