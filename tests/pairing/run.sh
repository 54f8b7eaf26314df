#!/usr/bin/env bash
# The bank wrapper refuses a slot count that does not fit its macro: the two released pairings
# elaborate, and the two wrong ones stop on the wrapper's own message.
set -u
cd "$(dirname "$0")/../.."

work=${WORK:-build/tests/pairing}
rm -rf "$work"
mkdir -p "$work"
read -r -a sources <<<"$(python3 -c 'import json; print(" ".join(json.load(open("deep/design.json"))["files"]))')"
refusal='dsf_sram_bank: [0-9]* address bits from the slot count, the macro takes [0-9]*'

status=0
# name, expected outcome, top, options
while read -r name outcome top options; do
    log=$work/$name.log
    # shellcheck disable=SC2086
    tools/elab_rtl.sh "$log" "$top" "${sources[@]}" $options
    code=$?
    refused=$(grep -c "$refusal" "$log")
    if [ "$outcome" = pass ] && [ $code -eq 0 ] && [ "$refused" -eq 0 ]; then
        echo "pairing: $name elaborates"
    elif [ "$outcome" = refuse ] && [ $code -ne 0 ] && [ "$refused" -gt 0 ]; then
        echo "pairing: $name refused: $(grep -m1 -o "$refusal" "$log")"
    else
        echo "pairing: FAIL $name (exit $code, $refused refusals, expected $outcome); $log:"
        tail -5 "$log"
        status=1
    fi
done <<'CASES'
base_two_slots pass dsf_top
deep_four_slots pass dsf_deep_top -DDSF_DEEP
base_banks_four_slots refuse dsf_top SLOTS=4
deep_banks_two_slots refuse dsf_top -DDSF_DEEP
CASES
exit $status
