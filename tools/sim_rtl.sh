#!/usr/bin/env bash
# usage: sim_rtl.sh LOG TOP FILE... [+PLUSARG...] [PARAMETER=VALUE...]
# RTL simulation in four states; kit cells that the RTL instantiates come from the kit's models.
set -u

log=$1
top=$2
shift 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "missing model $model" >"$log"
        exit 1
    fi
done
if ! command -v poppy >/dev/null; then
    echo "simulator not found" >"$log"
    exit 1
fi

# PARAMETER=VALUE overrides a parameter of the top
args=()
for arg in "$@"; do
    case $arg in
        [A-Z]*=*) args+=("-G$arg") ;;
        *) args+=("$arg") ;;
    esac
done

timeout "${SIM_TIMEOUT:-900}" poppy sim --timescale 1ns/1ps --threads 1 --build-threads "${SIM_BUILD_THREADS:-2}" \
    -nospecify +define+FUNCTIONAL \
    $(printf -- '-v %s ' "${models[@]}") \
    --top "$top" "${args[@]}" >"$log" 2>&1
