#!/usr/bin/env bash
# usage: scan_shift.sh [NETLIST [CHAINS]]
#
# To see it fail, cut one link in a copy of the netlist, so that the first scan flop in the file
# takes a constant in place of its predecessor, and run the copy:
#   sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" dsf_top.v > cut.v && tests/scan/scan_shift.sh cut.v
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/dsf/gplace/dsf_top.v}")
chains=$(realpath -m "${2:-$root/build/dsf/orfs/results/ihp-sg13g2/dsf/base/chains.txt}")
work=${WORK:-$root/build/tests/scan_shift}
mkdir -p "$work"

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

for file in "$netlist" "$chains"; do
    [ -s "$file" ] || fail "missing $file"
done

# chain lengths
lengths=$(awk '{ count[$1]++ } END { for (chain = 0; chain < 8; chain++) printf "%d ", count[chain] + 0 }' "$chains")
read -r -a length <<<"$lengths"
shortest=$(printf '%s\n' "${length[@]}" | sort -n | head -1)
longest=$(printf '%s\n' "${length[@]}" | sort -n | tail -1)
[ "$shortest" -gt 0 ] || fail "a chain is empty in $chains"
[ $((longest - shortest)) -le 1 ] || fail "chain lengths $shortest to $longest differ by more than one flop"

# every scan flop of the netlist is in a chain, but for the spares, whose clock is tied
flops=$(grep -E '^\s*sg13g2_sdfrbpq?_[0-9]+ ' "$netlist" | grep -cvE '^\s*\S+ spare_')
listed=$(wc -l <"$chains")
[ "$flops" -eq "$listed" ] || fail "$flops scan flops in the netlist, $listed in $chains"

plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    latches=$(grep -cE "^\s*sg13g2_dllrq_1 scan_lockup_${chain}_" "$netlist")
    echo "chain $chain: ${length[$chain]} flops, $latches lockup latches"
    plusargs+=("+length$chain=${length[$chain]}")
done

log=$work/scan_shift.log
# DEEP=1 runs the derivative's netlist, whose top is dsf_deep_top
"$root/tools/sim_netlist.sh" "$log" scan_shift_tb ${DEEP:+-DDSF_DEEP} "$here/scan_shift_tb.sv" "$netlist" "${plusargs[@]}"
status=$?
grep -E '^chain [0-9]+:|out as' "$log"
if [ $status -ne 0 ] || ! grep -q '^PASS scan_shift' "$log"; then
    tail -3 "$log"
    fail "see $log"
fi
grep '^PASS scan_shift' "$log"
