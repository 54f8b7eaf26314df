#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
work=${MODEL_WORK:-build/handoff_check/model}
jobs=${MODEL_JOBS:-4}
flat=${MODEL_FLAT:-build/handoff_check/flat}
views_root=${MODEL_VIEWS:-}
limit=${MODEL_TIMEOUT:-900}
export PYTHONDONTWRITEBYTECODE=1

# configuration, layout, block, grade
configurations=(
    "dsf dsf dsf_top 133"
    "dsf_160 dsf dsf_top 160"
    "dsf_eco eco dsf_top 133"
    "dsf_eco_160 eco dsf_top 160"
    "dsf_metal metal dsf_top 133"
    "dsf_metal_160 metal dsf_top 160"
    "dsf_deep deep dsf_deep_top 133"
    "dsf_deep_eco deep_eco dsf_deep_top 133"
)

views() {
    if [ -n "$views_root" ]; then echo "$views_root/$1"; else echo "build/$1/handoff"; fi
}

# One check: a model in its harness against one flat session.
# The status file holds 0 for a pass, 1 for a miss and 2 for a step that could not run.
check() {
    local label=$1 config=$2 layout=$3 block=$4 grade=$5 corner=$6 model_corner=$7 options=${8:-}
    local folder=$work/$label
    local from
    from=$(views "$layout")
    rm -rf "$folder"
    mkdir -p "$folder"
    local model=$from/${block}_$model_corner.lib
    if ! python3 tests/handoff/model_harness.py $options --model "$model" --sdc "$from/${block}_func_${grade}_$corner.sdc" \
            --arrivals "$flat/${layout}_func_${grade}_$corner.tsv" --verilog "$folder/harness.v" \
            --constraints "$folder/harness.sdc" > "$folder/harness.log" 2>&1; then
        echo 2 > "$folder/status"
        return
    fi
    if ! MODEL_CORNER=$corner MODEL_LIB=$model MODEL_LEF=$from/$block.lef MODEL_NETLIST=$folder/harness.v \
            MODEL_SDC=$folder/harness.sdc MODEL_OUT=$folder/harness.tsv \
            timeout "$limit" openroad -exit -no_init -threads 1 tests/handoff/model_timing.tcl > "$folder/timing.log" 2>&1; then
        echo 2 > "$folder/status"
        return
    fi
    python3 tests/handoff/model_correlation.py --model "$model" --harness "$folder/harness.tsv" \
        --flat "$flat/${layout}_func_${grade}_$corner.tsv" --label "$config $corner, $model_corner model${options:+, harness $options}" \
        > "$folder/correlation.txt" 2>&1
    echo $? > "$folder/status"
}

labels=()
running=0
start() {
    labels+=("$1")
    check "$@" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
}

# setup at the slow corner, hold at the fast corner
for entry in "${configurations[@]}"; do
    read -r config layout block grade <<< "$entry"
    start "${config}_slow" "$config" "$layout" "$block" "$grade" slow slow
    start "${config}_fast" "$config" "$layout" "$block" "$grade" fast fast
done

# the typical model in place of the slow one must miss, and so must the AXI4-Lite ports without the
# multicycle paths between cfg_clk and the model's clock pin
negative=negative_dsf_typ_as_slow
start "$negative" dsf dsf dsf_top 133 slow typ
unexcepted=negative_dsf_axi_without_exceptions
start "$unexcepted" dsf dsf dsf_top 133 slow slow --no-exceptions
wait

status=0
passes=0
misses=0
controls=0
for label in "${labels[@]}"; do
    folder=$work/$label
    result=$(cat "$folder/status" 2>/dev/null || echo 2)
    echo "== $label"
    # A negative control's own verdict is a miss by design: its lines are shown indented, so that
    # no line of it starts with FAIL.
    indent=""
    [ "$label" = "$negative" ] || [ "$label" = "$unexcepted" ] && indent="    control| "
    if [ "$result" = 2 ]; then
        for log in harness.log timing.log correlation.txt; do
            [ -s "$folder/$log" ] && tail -5 "$folder/$log" | sed "s/^/$indent/"
        done
    else
        sed "s/^/$indent/" "$folder/correlation.txt"
    fi
    if [ "$label" = "$negative" ]; then
        if [ "$result" = 1 ] && grep -q "differs by" "$folder/correlation.txt"; then
            echo "pass negative control $label: the typical model timed as the slow one is caught"
            controls=$((controls + 1))
        else
            echo "FAIL negative control $label: the typical model was not caught (status $result)"
            status=1
        fi
    elif [ "$label" = "$unexcepted" ]; then
        if [ "$result" = 1 ] && grep -q "axi4-lite input differs by" "$folder/correlation.txt"; then
            echo "pass negative control $label: the AXI4-Lite ports without their multicycle paths are caught"
            controls=$((controls + 1))
        else
            echo "FAIL negative control $label: the AXI4-Lite ports without their multicycle paths were not caught (status $result)"
            status=1
        fi
    elif [ "$result" != 0 ]; then
        misses=$((misses + 1))
        status=1
    else
        passes=$((passes + 1))
    fi
done
summary="$passes of $((passes + misses)) comparisons pass, $controls of 2 negative controls caught"
if [ "$status" = 0 ]; then
    echo "model_run: pass ($summary)"
else
    echo "model_run: FAIL ($summary)"
fi
exit $status
