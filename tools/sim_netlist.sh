#!/usr/bin/env bash
# usage: sim_netlist.sh LOG TOP FILE... [+PLUSARG...]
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
        echo "missing cell model $model" >"$log"
        exit 1
    fi
done

# cell timing is off, so every cell switches in zero time
timeout "${SIM_TIMEOUT:-1800}" poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 \
    -nospecify +define+FUNCTIONAL \
    $(printf -- '-v %s ' "${models[@]}") \
    --top "$top" "$@" >"$log" 2>&1
