#!/usr/bin/env bash
# The bank wrapper refuses a slot count that does not fit its macro: the two released pairings
# elaborate, and the two wrong ones stop on the wrapper's own message.
set -u
cd "$(dirname "$0")/../.."

work=${WORK:-build/tests/pairing}
rm -rf "$work"
mkdir -p "$work"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "pairing: missing model $model"; exit 1; }
done
command -v poppy >/dev/null || { echo "pairing: simulator not found"; exit 1; }
read -r -a sources <<<"$(python3 -c 'import json; print(" ".join(json.load(open("deep/design.json"))["files"]))')"

status=0
# name, expected outcome, options
while read -r name outcome options; do
    log=$work/$name.log
    # shellcheck disable=SC2086
    timeout 300 poppy elab --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
        $(printf -- '-v %s ' "${models[@]}") $options "${sources[@]}" >"$log" 2>&1
    code=$?
    refused=$(grep -c 'error: $error: dsf_sram_bank: [0-9]* address bits from the slot count' "$log")
    if [ "$outcome" = pass ] && [ $code -eq 0 ] && [ "$refused" -eq 0 ] && ! grep -q 'error' "$log"; then
        echo "pairing: $name elaborates"
    elif [ "$outcome" = refuse ] && [ $code -ne 0 ] && [ "$refused" -gt 0 ]; then
        echo "pairing: $name refused: $(grep -m1 'dsf_sram_bank:' "$log" | sed 's/.*\$error: //')"
    else
        echo "pairing: FAIL $name (exit $code, $refused refusals, expected $outcome); $log:"
        tail -5 "$log"
        status=1
    fi
done <<'CASES'
base_two_slots pass --top dsf_top
deep_four_slots pass --top dsf_deep_top -DDSF_DEEP
base_banks_four_slots refuse --top dsf_top -GSLOTS=4
deep_banks_two_slots refuse --top dsf_top -DDSF_DEEP
CASES
exit $status
