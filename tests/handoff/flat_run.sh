#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
tests=$root/tests/handoff
cd "$root"

standin=${FLAT_STANDIN:-0}
negative=${FLAT_NEGATIVE:-1}
for argument in "$@"; do
    case $argument in
        --standin) standin=1 ;;
        --no-negative) negative=0 ;;
        *) echo "usage: $0 [--standin] [--no-negative]" >&2; exit 2 ;;
    esac
done

declare -A full=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C [typ]=typ_1p20V_25C)

# layout: top, SRAM, sign-off configuration of each view
layouts=(dsf eco metal deep deep_eco)
declare -A top=([dsf]=dsf_top [eco]=dsf_top [metal]=dsf_top [deep]=dsf_deep_top [deep_eco]=dsf_deep_top)
declare -A macro=([dsf]=RM_IHPSG13_1P_256x64_c2_bm_bist [eco]=RM_IHPSG13_1P_256x64_c2_bm_bist
    [metal]=RM_IHPSG13_1P_256x64_c2_bm_bist [deep]=RM_IHPSG13_1P_512x64_c2_bm_bist
    [deep_eco]=RM_IHPSG13_1P_512x64_c2_bm_bist)
declare -A views=(
    [dsf]="func_133:dsf func_160:dsf_160 shift:dsf,dsf_160"
    [eco]="func_133:dsf_eco func_160:dsf_eco_160 shift:dsf_eco,dsf_eco_160"
    [metal]="func_133:dsf_metal func_160:dsf_metal_160 shift:dsf_metal,dsf_metal_160"
    [deep]="func_133:dsf_deep shift:dsf_deep"
    [deep_eco]="func_133:dsf_deep_eco shift:dsf_deep_eco"
)

# stand-in views
# Each layout's final netlist with the sign-off's own extraction and constraint dumps, linked into a
# folder shaped like the hand-off. The dumps come from write_sdc in femtofarads, which they do not state.
make_standin() {
    local layout=$1 name=${top[$1]} folder=$2 corner view configs
    rm -rf "$folder"
    mkdir -p "$folder"
    ln -s "$root/build/$layout/final/$name.v" "$folder/$name.v"
    for corner in slow fast typ; do
        for view in ${views[$layout]}; do
            configs=${view#*:}
            view=${view%%:*}
            ln -s "$root/build/signoff/${configs%%,*}/timing/${view%%_*}/${full[$corner]}/effective.sdc" \
                "$folder/${name}_${view}_$corner.sdc"
        done
        ln -s "$root/build/signoff/${configs%%,*}/parasitics/${full[$corner]}.spef" "$folder/${name}_$corner.spef"
    done
}

declare -A handoff
if [ "$standin" = 1 ]; then
    work=$(realpath -ms "${FLAT_WORK:-build/handoff_dev/flat/run}")
    export FLAT_SDC_CAP_UNIT=${FLAT_SDC_CAP_UNIT:-fF}
    for layout in "${layouts[@]}"; do
        handoff[$layout]=$root/build/handoff_dev/flat/standin/$layout
        make_standin "$layout" "${handoff[$layout]}"
    done
else
    work=$(realpath -ms "${FLAT_WORK:-build/handoff_check/flat}")
    for layout in "${layouts[@]}"; do
        variable=FLAT_HANDOFF_${layout^^}
        handoff[$layout]=$(realpath -ms "${!variable:-build/$layout/handoff}")
    done
fi
rm -rf "$work"
mkdir -p "$work"

# one session: name, layout, constraint file, corner, unit pass
jobs=${FLAT_JOBS:-4}
limit=${FLAT_TIMEOUT:-600}
session() {
    local name=$1 layout=$2 sdc=$3 corner=$4 unit=$5 file
    local folder=${handoff[$layout]} log=$work/$1.log
    for file in "$folder/${top[$layout]}.v" "$folder/${top[$layout]}_$corner.spef" "$sdc"; do
        if [ ! -f "$file" ]; then
            echo "missing $file" > "$log"
            echo none > "$log.status"
            return
        fi
    done
    FLAT_CORNER=$corner FLAT_NETLIST=$folder/${top[$layout]}.v FLAT_TOP=${top[$layout]} FLAT_SDC=$sdc \
        FLAT_SPEF=$folder/${top[$layout]}_$corner.spef FLAT_MACRO=${macro[$layout]} FLAT_OUT=$work/$name.tsv \
        FLAT_UNIT=$unit /usr/bin/time -o "$work/$name.time" -f "%e s, %M kB" timeout -k 30 "$limit" \
        openroad -exit -no_init -threads 1 "$tests/flat_timing.tcl" > "$log" 2>&1
    echo $? > "$log.status"
}

launch() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    session "$@" &
}

# sessions and the comparisons each serves
comparisons=()
for layout in "${layouts[@]}"; do
    for view in ${views[$layout]}; do
        configs=${view#*:}
        view=${view%%:*}
        mode=${view%%_*}
        for corner in slow fast; do
            name=${layout}_${view}_$corner
            launch "$name" "$layout" "${handoff[$layout]}/${top[$layout]}_${view}_$corner.sdc" "$corner" \
                "$([ "$mode" = func ] && echo 1 || echo 0)"
            for config in ${configs//,/ }; do
                comparisons+=("$name $config $mode $corner")
            done
        done
    done
done

# negative control
# The AXI4-Lite -max input budget of the derivative is cut from 7.5 ns to 7.0 ns on the write-address
# ports, which must show as a mismatch against the derivative's sign-off. A command that names those
# ports is changed in place; one that budgets every AXI4-Lite input through a variable is followed by
# a copy for the write-address ports alone, which replaces their budget.
if [ "$negative" = 1 ]; then
    original=${handoff[deep]}/dsf_deep_top_func_133_slow.sdc
    changed=$work/negative_func_133_slow.sdc
    if [ -f "$original" ]; then
        awk '/^set_input_delay/ && / -max / && /axil/ && /[ \t]7\.50*([ \t]|$)/ {
            budget = $0
            sub(/[ \t]7\.50*/, " 7.0", budget)
            if ($0 ~ /s_axil_awaddr/) { print budget; next }
            if ($NF ~ /^\$/) { print; sub(/[^ \t]+$/, "[get_ports s_axil_awaddr*]", budget); print budget; next }
        }
        { print }' "$original" > "$changed"
    fi
    launch negative deep "$changed" slow 0
fi
wait

status=0
passes=0
finished() {
    local name=$1 code
    code=$(cat "$work/$name.log.status" 2>/dev/null || echo none)
    if [ "$code" = 124 ]; then
        echo "FAIL session $name: timed out after $limit s ($work/$name.log)"
        return 1
    elif [ "$code" != 0 ]; then
        echo "FAIL session $name: exit $code ($work/$name.log)"
        return 1
    elif [ "$(tail -n 1 "$work/$name.tsv" 2>/dev/null)" != end ]; then
        echo "FAIL session $name: no end line in $work/$name.tsv"
        return 1
    fi
}

for entry in "${comparisons[@]}"; do
    read -r name config mode corner <<< "$entry"
    finished "$name" || status=1
    python3 "$tests/flat_correlation.py" "$work/$name.tsv" "$config" "$mode" "$corner" \
        > "$work/compare_${config}_${mode}_$corner.txt" 2>&1
    tail -n 1 "$work/compare_${config}_${mode}_$corner.txt"
    if grep -q "^pass flat_correlation $config $mode $corner$" "$work/compare_${config}_${mode}_$corner.txt"; then
        passes=$((passes + 1))
    else
        status=1
    fi
done

# The control passes only when its session ran to the end, the copy differs from the original on
# write-address lines alone, and the comparison fails on those ports.
if [ "$negative" = 1 ]; then
    result="pass negative control: the derivative's slow SDC with the write-address -max budget cut to 7.0 ns is caught"
    if [ ! -f "$changed" ]; then
        result="FAIL negative control: no constraints at $original"
    elif ! diff "$original" "$changed" | grep '^[<>]' | grep -q s_axil_awaddr \
        || diff "$original" "$changed" | grep '^[<>]' | grep -qv s_axil_awaddr; then
        result="FAIL negative control: the copy does not change write-address budgets alone"
    elif ! finished negative > /dev/null; then
        result="FAIL negative control: its session did not finish ($work/negative.log)"
    else
        python3 "$tests/flat_correlation.py" "$work/negative.tsv" dsf_deep func slow > "$work/compare_negative.txt" 2>&1
        if grep -q '^pass ' "$work/compare_negative.txt"; then
            result="FAIL negative control: the changed budget went unnoticed"
        elif ! grep -q 's_axil_awaddr' "$work/compare_negative.txt"; then
            result="FAIL negative control: the comparison failed without naming s_axil_awaddr"
        fi
    fi
    echo "$result"
    [ "${result%% *}" = pass ] || status=1
fi

for file in "$work"/*.time; do
    [ -f "$file" ] && echo "$(basename "$file" .time): $(tail -n 1 "$file")"
done > "$work/sessions.txt"
echo "sessions: $(wc -l < "$work/sessions.txt"), times and peak memory in $work/sessions.txt"
summary="$passes of ${#comparisons[@]} comparisons within 5 ps"
if [ "$status" = 0 ]; then
    echo "flat_run: pass ($summary, negative control caught)"
else
    echo "flat_run: FAIL ($summary)"
fi
exit $status
