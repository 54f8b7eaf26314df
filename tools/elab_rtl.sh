#!/usr/bin/env bash
# usage: elab_rtl.sh LOG TOP FILE... [-DNAME] [PARAMETER=VALUE...]
# elaboration alone, with the kit's models of the cells and SRAMs that the RTL instantiates; the exit
# status is not zero on an elaboration error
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

args=()
for arg in "$@"; do
    case $arg in
        [A-Z]*=*) args+=("-G$arg") ;;
        *) args+=("$arg") ;;
    esac
done

timeout "${ELAB_TIMEOUT:-300}" poppy elab --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
    $(printf -- '-v %s ' "${models[@]}") \
    --top "$top" "${args[@]}" >"$log" 2>&1
