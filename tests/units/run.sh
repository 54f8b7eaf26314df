#!/usr/bin/env bash

set -u

units=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$units/../.." && pwd)
work=$root/build/units
mkdir -p "$work"
cd "$root"

passed=0
failed=0

simulate() {
  local log=$1
  local top=$2
  shift 2
  "$root/tools/sim_rtl.sh" "$log" "$top" "$@"
}

# A bench must pass as it stands and fail under each of its faults. A fault (+fault=NAME) corrupts
# one value on its way into the check NAME, such as one parity bit of a codeword, and NAME=TEXT
# expects TEXT in the log instead, for a fault that trips an assertion in the RTL.
bench() {
  local top=$1
  local files=$2
  local faults=$3
  shift 3
  local name=$top${1:+ $*}
  local tag=$top${1:+_${*//[^A-Za-z0-9]/}}
  local log=$work/$tag.log

  if simulate "$log" "$top" $files "$units/$top.sv" "$@" && grep -q "^PASS $top" "$log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log)"
    failed=$((failed + 1))
  fi

  local entry
  local fault
  local expect
  for entry in $faults; do
    fault=${entry%%=*}
    expect="check $fault:"
    if [ "$entry" != "$fault" ]; then
      expect=${entry#*=}
    fi
    log=$work/$tag.fault_$fault.log
    if ! simulate "$log" "$top" $files "$units/$top.sv" "$@" "+fault=$fault" \
        && grep -qF "$expect" "$log"; then
      echo "pass  $name +fault=$fault (failed as it must)"
      passed=$((passed + 1))
    else
      echo "FAIL  $name +fault=$fault did not fail on its check (see $log)"
      failed=$((failed + 1))
    fi
  done
}

bench tb_rs_column "rtl/dsf_rs_column.sv" "syndrome"

# progress and coverage were seen to fail while the parity consumer never drained in some passes
rs_enc="rtl/dsf_rs_column.sv rtl/dsf_rs_enc.sv"
bench tb_rs_enc "$rs_enc" "syndrome pending overrun=rtl/dsf_rs_enc.sv:" COLUMNS=6
bench tb_rs_enc "$rs_enc" "syndrome pending overrun=rtl/dsf_rs_enc.sv:" COLUMNS=12
bench tb_rs_enc "$rs_enc" "syndrome pending overrun=rtl/dsf_rs_enc.sv:" COLUMNS=18

bench tb_ldpc_enc "rtl/dsf_ldpc_enc.sv" "equations"

# the clock gate cell comes from the kit's model
bench tb_clkctl "rtl/dsf_sync.sv rtl/dsf_clock_gate.sv rtl/dsf_clkctl.sv" "powerup edges phase sync reset test"

bench tb_csr "rtl/dsf_csr.sv" "reset handshake data response command"

bench tb_framer "rtl/dsf_ldpc_enc.sv rtl/dsf_framer.sv" "data parity header timing credits sets coverage"

# A framer that turns the arrival flags by bit 0 of the row offset where bit 1 belongs loads some
# words while their bank's read register holds another read, so the bench must fail on its data.
mutant=$work/framer_valid_b
mkdir -p "$mutant"
sed '/valid_b\[g\] = /s/turn\[1\]\[1\]/turn[1][0]/' rtl/dsf_framer.sv >"$mutant/dsf_framer.sv"
log=$work/tb_framer.valid_b.log
name="tb_framer on the framer with valid_b turned by turn[1][0]"
if [ "$(diff rtl/dsf_framer.sv "$mutant/dsf_framer.sv" | grep -c '^[<>]')" -ne 2 ] \
    || ! grep -q 'valid_b\[g\] = turn\[1\]\[0\]' "$mutant/dsf_framer.sv"; then
  echo "FAIL  $name: the change did not apply to exactly one line"
  failed=$((failed + 1))
elif ! simulate "$log" tb_framer rtl/dsf_ldpc_enc.sv "$mutant/dsf_framer.sv" "$units/tb_framer.sv" \
    && grep -q "check data:" "$log"; then
  echo "pass  $name (failed as it must)"
  passed=$((passed + 1))
else
  echo "FAIL  $name did not fail on its data (see $log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
