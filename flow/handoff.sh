#!/usr/bin/env bash
# usage: handoff.sh FINAL_DIR DATABASE OUT_DIR NAME MACRO LABEL MODEL_GRADE GRADE:PERIOD...
# env: HANDOFF_LAYOUT_TOOL (the layout tool's command line), FLOW_HOME
set -u
final=$1
database=$2
out=$3
name=$4
macro=$5
label=$6
model_grade=$7
shift 7
grades=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rm -rf "$out"
mkdir -p "$out/logs"
cp "$final/$name.gds" "$out/" || exit 1
for corner in slow typ fast; do
    cp "$final/${name}_$corner.spef" "$out/" || exit 1
done

# each session in the background; every one must end cleanly
pids=()
logs=()
start() {
    local log=$1
    shift
    "$@" > "$log" 2>&1 &
    pids+=($!)
    logs+=("$log")
}
finish() {
    local status=0
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            echo "handoff: failed, last lines of ${logs[$index]}:"
            tail -20 "${logs[$index]}"
            status=1
        fi
    done
    pids=()
    logs=()
    return $status
}

# the netlist, antenna diodes included, and the constraints for each grade and mode at each corner
timer="openroad -exit -no_init -threads 1"
HANDOFF_ODB=$final/$name.odb HANDOFF_NETLIST=$out/$name.v start "$out/logs/netlist.log" $timer flow/handoff_netlist.tcl
for corner in slow typ fast; do
    for grade in "${grades[@]}"; do
        HANDOFF_CORNER=$corner HANDOFF_MACRO=$macro HANDOFF_ODB=$final/$name.odb HANDOFF_SPEF=$out/${name}_$corner.spef \
            HANDOFF_CONSTRAINTS=constraints/dsf_func.sdc HANDOFF_PERIOD=${grade#*:} HANDOFF_GRADE="${grade%%:*} MHz" \
            HANDOFF_LAYOUT="$label" HANDOFF_SDC=$out/${name}_func_${grade%%:*}_$corner.sdc \
            start "$out/logs/sdc_func_${grade%%:*}_$corner.log" $timer flow/handoff_sdc.tcl
    done
    HANDOFF_CORNER=$corner HANDOFF_MACRO=$macro HANDOFF_ODB=$final/$name.odb HANDOFF_SPEF=$out/${name}_$corner.spef \
        HANDOFF_CONSTRAINTS=constraints/dsf_shift.sdc HANDOFF_LAYOUT="$label" HANDOFF_SDC=$out/${name}_shift_$corner.sdc \
        start "$out/logs/sdc_shift_$corner.log" $timer flow/handoff_sdc.tcl
done
finish || exit 1
tail -n 1 "$out/logs/netlist.log"

# Timing models, one session a corner, from that corner's parasitics and constraints. The model would count
# the input ports' driving cell into every arc, so the constraints are read without it. The writer keeps the
# derates in the setup and hold arcs but not in the delays, so they are left out too, and the chip adds the
# block's OCV margin itself.
for corner in slow typ fast; do
    grep -v "^set_driving_cell\|^set_timing_derate" "$out/${name}_func_${model_grade}_$corner.sdc" > "$out/logs/model_$corner.sdc"
    ABSTRACT_CORNER=$corner ABSTRACT_ODB=$database ABSTRACT_SDC=$out/logs/model_$corner.sdc \
        ABSTRACT_SPEF=$out/${name}_$corner.spef ABSTRACT_LIB=$out/${name}_$corner.lib ABSTRACT_MACRO=$macro \
        ABSTRACT_BLOCK=$name start "$out/logs/model_$corner.log" $HANDOFF_LAYOUT_TOOL flow/abstract.tcl
done
ABSTRACT_CORNER=typ ABSTRACT_ODB=$database ABSTRACT_SDC=$out/logs/model_typ.sdc ABSTRACT_SPEF=$out/${name}_typ.spef \
    ABSTRACT_LIB=$out/logs/lef_session.lib ABSTRACT_LEF=$out/logs/abstract.lef ABSTRACT_MACRO=$macro ABSTRACT_BLOCK=$name \
    start "$out/logs/lef.log" $HANDOFF_LAYOUT_TOOL flow/abstract.tcl
finish || exit 1

# antenna figures on the abstract's pins
python3 flow/pin_antenna.py "$out/logs/abstract.lef" "$final/$name.def" "$macro" "$out/$name.lef" > "$out/logs/antenna.log" 2>&1 \
    || { tail -20 "$out/logs/antenna.log"; exit 1; }
tail -3 "$out/logs/antenna.log"
ls "$out"
