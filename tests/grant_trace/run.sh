#!/usr/bin/env bash
# Runs the RTL on each case and compares every SRAM access at the macro pins with grants.memh,
# and every output beat with expect.memh. Each row's first beat must leave exactly 4 cycles after
# the grant of its last word. Before the real cases it runs a copy of the first case whose
# grants.memh has one address changed, which must fail.
#   tests/grant_trace/run.sh [CASE ...]   (default: every case in tests/cases)
# CASES=FOLDER takes the cases from elsewhere, and COLUMNS=6 or 18 matches cases generated with
# model/gen_cases.py --columns. ECO_RTL=FOLDER runs the ECO revision's sources from FOLDER, named
# as in design.json, against grants_eco.memh and expect_eco.memh. METAL_RTL=FOLDER runs the metal
# revision's sources from FOLDER against the traces of tests/cases_metal. DEEP=1 runs the derivative
# (deep/design.json's sources, define DSF_DEEP, top dsf_deep_top, 9-bit bank address) on the cases
# of tests/cases/deep, and with ECO_RTL=FOLDER its ECO revision (build/deep_eco/src/rtl, the patched
# copy that make deep-eco-source writes) against their *_eco.memh. OUT=FOLDER moves the logs.

set -u

if [ -n "${ECO_RTL:-}" ] && [ -n "${METAL_RTL:-}" ]; then
  echo "FAIL  ECO_RTL and METAL_RTL are both set"
  exit 1
fi
deep=${DEEP:-0}
if [ "$deep" != 0 ] && [ "$deep" != 1 ]; then
  echo "FAIL  DEEP=$deep, expected 0 or 1"
  exit 1
fi
if [ "$deep" = 1 ] && [ -n "${METAL_RTL:-}" ]; then
  echo "FAIL  the derivative has no metal revision"
  exit 1
fi
if [ "$deep" = 1 ] && [ "${COLUMNS:-12}" != 12 ]; then
  echo "FAIL  the derivative is built with 12 columns only"
  exit 1
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases_dir=${CASES:-$root/tests/cases${METAL_RTL:+_metal}}
suffix=${ECO_RTL:+_eco}
work=${OUT:-$root/build/M/grant_trace$suffix${METAL_RTL:+_metal}${COLUMNS:-}}
design=design.json
extra=()
if [ "$deep" = 1 ]; then
  cases_dir=${CASES:-$root/tests/cases/deep}
  work=${OUT:-$root/build/M/grant_trace_deep$suffix}
  design=deep/design.json
  extra=(+define+DSF_DEEP)
fi
mkdir -p "$work"
cd "$root"

if ! command -v python3 >/dev/null; then
  echo "FAIL  python3 not found"
  exit 1
fi

if [ $# -gt 0 ]; then
  cases=$*
else
  cases=$(cd "$cases_dir" && for d in */; do [ -f "$d/grants$suffix.memh" ] && printf "%s " "${d%/}"; done)
fi
if [ -z "$cases" ]; then
  echo "FAIL  no cases in $cases_dir"
  exit 1
fi

sources=${ECO_RTL:-${METAL_RTL:-}}
if [ -n "$sources" ]; then
  rtl=$(python3 -c "import json, os, sys; print(' '.join(os.path.join(sys.argv[1], os.path.basename(f))
                    for f in json.load(open(sys.argv[2]))['files']))" "$sources" "$design")
else
  if [ ! -f "$design" ]; then
    echo "FAIL  missing $design"
    exit 1
  fi
  rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
fi
for file in $rtl ${macro:-}; do
  if [ ! -f "$file" ]; then
    echo "FAIL  missing source $file"
    exit 1
  fi
done

entries() {
  grep -v '^//' "$1" | wc -l
}

trace() {
  local folder=$1
  local log=$2
  SIM_BUILD_THREADS=4 "$root/tools/sim_rtl.sh" "$log" grant_trace_tb "${extra[@]}" $rtl "$here/grant_trace_tb.sv" \
    "COLUMNS=${COLUMNS:-12}" "+case=$folder" "+suffix=$suffix" "+grants=$(entries "$folder/grants$suffix.memh")" \
    "+beats=$(entries "$folder/expect$suffix.memh")" && grep -q "^GRANT TRACE PASS" "$log"
}

passed=0
failed=0

# a wrong expected file must fail
first=${cases%% *}
bad=$work/bad_$first
rm -rf "$bad"
cp -r "$cases_dir/$first" "$bad"
python3 - "$bad/grants$suffix.memh" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
index = len(lines) // 2
fields = lines[index].split()
fields[3] = format(int(fields[3], 16) ^ 1, "x")
lines[index] = " ".join(fields)
open(path, "w").write("\n".join(lines) + "\n")
PY
if trace "$bad" "$work/bad_$first.log"; then
  echo "FAIL  $first with a changed grant passed"
  failed=$((failed + 1))
elif grep -q "GRANT MISMATCH" "$work/bad_$first.log"; then
  echo "pass  $first with a changed grant failed as it must"
  passed=$((passed + 1))
else
  echo "FAIL  $first with a changed grant did not reach the comparison (see $work/bad_$first.log)"
  failed=$((failed + 1))
fi

for name in $cases; do
  log=$work/$name.log
  if trace "$cases_dir/$name" "$log"; then
    echo "pass  $name: $(grep '^GRANT TRACE PASS' "$log" | cut -d: -f2)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log)"
    grep -m 3 "MISMATCH\|FAIL\|rror" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
