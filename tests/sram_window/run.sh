#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a sign-off folder and timer logs of eight banks, each lead 0.5 ns slow and 0.2 ns fast
make_case() {
    python3 - "$1" <<'PYTHON'
import hashlib, json, os, sys

folder = sys.argv[1]
layout = os.path.join(folder, "dsf_top.odb")
os.makedirs(os.path.join(folder, "parasitics"))
open(layout, "w").write("layout\n")
digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
open(os.path.join(folder, "layout.sha256"), "w").write(digest + "\n")
json.dump({"inputs": {"build/dsf/final/dsf_top.odb": digest}}, open(os.path.join(folder, "report.json"), "w"))

slacks = {
    "slow": {("input", "max"): 0.95, ("input", "min"): 0.21, ("read", "max"): 1.89, ("read", "min"): 3.8},
    "fast": {("input", "max"): 2.0, ("input", "min"): 0.105, ("read", "max"): 1.0, ("read", "min"): 1.5},
}
means = {"slow": 1.5, "fast": 0.7}
for corner, name in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")):
    os.makedirs(os.path.join(folder, "timing", "func", name))
    open(os.path.join(folder, "parasitics", name + ".spef"), "w").close()
    lines = ["sdc\tset_timing_derate\t-early\t0.950000", "sdc\tset_timing_derate\t-late\t1.050000"]
    for bank in range(8):
        macro = f"u_buffer.g_bank[{bank}].u_bank.u_macro"
        for check, kind in (("max", "setup"), ("min", "hold")):
            slack = slacks[corner][("input", check)]
            if (corner, bank, check) == ("slow", 5, "max"):
                slack = 0.76
            lines.append(f"slack\t{check}\t{kind}\t0\t{slack + 0.3:.6f}\t{macro}/A_ADDR[3]\tu_bank_arb.column_active[0]/Q")
            lines.append(f"slack\t{check}\t{kind}\t0\t{slack:.6f}\t{macro}/A_DIN[7]\tu_packer.word[7]/Q")
            slack = slacks[corner][("read", check)]
            lines.append(f"slack\t{check}\t{kind}\t0\t{slack:.6f}\tu_buffer.g_bank[{bank}].u_bank.read_data[7]/D\t{macro}/A_DOUT[7]")
    lines.append("slack\tmax\tsetup\t0\t0.500000\tu_packer.word[7]/D\tu_packer.acc[7]/Q")
    open(os.path.join(folder, "timing", "func", name, "sta.tsv"), "w").write("\n".join(lines) + "\n")

    mean = means[corner]
    lead = 0.5 if corner == "slow" else 0.2
    log = ["OpenROAD banner"]
    report = []
    for bank in range(8):
        arrival = mean - lead
        log.append(f"window sram {bank} u_buffer.g_bank[{bank}].u_bank.u_macro/A_CLK {arrival - 0.05:.6f} {arrival + 0.05:.6f}")
        for title in ("setup at the bank inputs", "hold at the bank inputs", "setup at the read registers",
                      "hold at the read registers"):
            report += [f"== u_buffer.g_bank[{bank}].u_bank.u_macro {title}", "   1.000   slack (MET)", ""]
    log += [f"window registers 6000 {mean:.6f} 68", f"window done {corner}"]
    open(os.path.join(folder, f"timer_{corner}.log"), "w").write("\n".join(log) + "\n")
    open(os.path.join(folder, f"paths_{corner}.rpt"), "w").write("\n".join(report) + "\n")
PYTHON
}

run() {
    python3 "$root/runs/sram_window.py" "$1" "$1/dsf_top.odb" --work "$1" --reuse > "$1.out" 2>&1
}

status=0
expect() {
    local name=$1 code=$2 wanted=$3 folder=$work/$1
    run "$folder"
    local got=$?
    if [ "$got" = "$code" ] && grep -q -- "$wanted" "$folder.out"; then
        echo "pass sram_window_$name"
    else
        echo "FAIL sram_window_$name: exit $got, wanted $code and '$wanted'"
        sed 's/^/    /' "$folder.out" | tail -5
        status=1
    fi
}

# the window of the good case, 0.300 to 1.300 ns with bank 5's setup
make_case "$work/good"
expect good 0 "pass sram_window leads 0.500 to 0.500 ns, window 0.300 to 1.300 ns"

# damaged inputs
make_case "$work/cut_line"
sed -i '0,/A_DIN\[7\]/s/\t0\.950000\tu_buffer/\t\tu_buffer/' "$work/cut_line/timing/func/slow_1p08V_125C/sta.tsv"
expect cut_line 1 "cannot parse"

make_case "$work/no_read_bank"
sed -i '/g_bank\[3\]\.u_bank\.read_data/d' "$work/no_read_bank/timing/func/fast_1p32V_m40C/sta.tsv"
expect no_read_bank 1 "no setup slack at the read pins of bank 3"

make_case "$work/unfinished"
sed -i '/^window done/d' "$work/unfinished/timer_fast.log"
expect unfinished 1 "did not finish"

make_case "$work/other_layout"
echo changed >> "$work/other_layout/dsf_top.odb"
expect other_layout 1 "is not the layout"

make_case "$work/stale_logs"
echo 0 > "$work/stale_logs/layout.sha256"
expect stale_logs 1 "belong to another layout"

make_case "$work/hold_short"
sed -i 's/^\(slack\tmin\thold\t0\t\)0\.210000\(\tu_buffer.g_bank\[2\].u_bank.u_macro\/A_DIN\)/\1-0.105000\2/' \
    "$work/hold_short/timing/func/slow_1p08V_125C/sta.tsv"
expect hold_short 1 "FAIL sram_window bank 2 outside the window"

exit $status
