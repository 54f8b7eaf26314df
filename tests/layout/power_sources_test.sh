#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
definition=${1:-build/dsf/final/dsf_top.def}
toml=${2:-signoff/dsf_layout.toml}
work=${WORK:-build/tests/power_sources}
check="python3 tests/layout/power_sources_check.py"
mkdir -p "$work"
status=0

if [ ! -f "$definition" ] || [ ! -f "$toml" ]; then
    echo "FAIL power_sources_test missing $definition or $toml"
    exit 1
fi

# copy with the first TopMetal1 stripe 10 um to the east
moved=$work/stripe_moved.def
units=$(grep -m1 -o "UNITS DISTANCE MICRONS [0-9]*" "$definition" | awk '{print $4}')
awk -v units="${units:-1}" -v offset=$((10 * ${units:-0})) '
    !done && / TopMetal1 [0-9]+ \+ SHAPE STRIPE \( / {
        for (first = 1; first <= NF && $first != "("; first++) {}
        if ($(first + 1) == $(first + 5)) {
            old = $(first + 1)
            new = old + offset
            sub("\\( " old " ", "( " new " ")
            sub("\\( " old " ", "( " new " ")
            done = 1
            printf "x %.2f um moved to %.2f um\n", old / units, new / units > "/dev/stderr"
        }
    }
    { print }' "$definition" > "$moved" 2> "$work/stripe_moved.txt"
if [ -z "$units" ] || ! grep -q "moved to" "$work/stripe_moved.txt" || cmp -s "$definition" "$moved"; then
    echo "FAIL power_sources_test no stripe moved in the copy of $definition"
    exit 1
fi

# the copy must fail
$check "$moved" "$toml" > "$work/stripe_moved.log" 2>&1
code=$?
line=$(grep -m1 "^FAIL power_sources " "$work/stripe_moved.log")
if [ "$code" = 1 ] && [ -n "$line" ]; then
    echo "pass power_sources_test stops on the moved stripe ($(cat "$work/stripe_moved.txt")): ${line#FAIL power_sources }"
else
    echo "FAIL power_sources_test the moved stripe gave exit $code ($work/stripe_moved.log)"
    status=1
fi

# so must a missing DEF
$check "$work/none.def" "$toml" > "$work/missing.log" 2>&1
code=$?
if [ "$code" = 1 ] && grep -q "^FAIL power_sources .*missing" "$work/missing.log"; then
    echo "pass power_sources_test stops on a missing DEF"
else
    echo "FAIL power_sources_test a missing DEF gave exit $code ($work/missing.log)"
    status=1
fi

# and the original must pass
$check "$definition" "$toml" > "$work/original.log" 2>&1
code=$?
line=$(grep -m1 "^pass power_sources " "$work/original.log")
if [ "$code" = 0 ] && [ -n "$line" ]; then
    echo "pass power_sources_test the original: ${line#pass power_sources }"
else
    echo "FAIL power_sources_test the original gave exit $code ($work/original.log)"
    status=1
fi
exit $status
