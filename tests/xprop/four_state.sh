#!/usr/bin/env bash
# usage: four_state.sh [NETLIST]
#
# To see it fail, tie off the reset pin of the flop behind s_axil_bvalid in a copy of the
# synthesized netlist, so that it keeps its unknown start value, and run the copy:
#   sed "/\.Q(s_axil_bvalid)/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" dsf_top.v > tied.v
#   tests/xprop/four_state.sh tied.v
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/dsf/synth/dsf_top.v}")
work=${WORK:-$root/build/tests/four_state}
mkdir -p "$work"

if [ ! -s "$netlist" ]; then
    echo "FAIL four_state: missing $netlist"
    exit 1
fi

log=$work/four_state.log
# DEEP=1 runs the derivative's netlist, whose top is dsf_deep_top
"$root/tools/sim_netlist.sh" "$log" four_state_tb ${DEEP:+-DDSF_DEEP} "$here/four_state_tb.sv" "$netlist"
status=$?
grep -E 'after release:' "$log"
if [ $status -ne 0 ] || ! grep -q '^PASS four_state' "$log"; then
    tail -3 "$log"
    echo "FAIL four_state: see $log"
    exit 1
fi
grep '^PASS four_state' "$log"
