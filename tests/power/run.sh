#!/usr/bin/env bash
# runs/power_classes.py on a small netlist and power table of its own: the good pair must give the
# expected classes and total, and each damaged table or netlist must make it fail with exit 1.
set -u
cd "$(dirname "$0")/../.."
script=runs/power_classes.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/good/power"

cat > "$work/top.v" <<'NETLIST'
module top (core_clk, d, q);
 input core_clk;
 input d;
 output q;
 wire ck1, gck, ck2, en, n1, t1, s0;
 sg13g2_buf_8 clkbuf_0_clk (.A(core_clk), .X(ck1));
 sg13g2_slgcp_1 \clockgate$_1  (.GATE(en), .SCE(t1), .CLK(ck1), .GCLK(gck));
 sg13g2_buf_1 clkbuf_leaf_0_clk (.A(ck1), .X(ck2));
 sg13g2_sdfrbpq_1 \r[0]$_DFF_  (.Q(n1), .CLK(gck), .RESET_B(t1), .SCD(d), .D(d), .SCE(t1));
 sg13g2_sdfrbpq_1 \r[1]$_DFF_  (.Q(q), .CLK(ck2), .RESET_B(t1), .SCD(n1), .D(n1), .SCE(t1));
 sg13g2_buf_2 rebuffer12 (.A(d), .X(en));
 sg13g2_tiehi tie_0 (.L_HI(t1));
 sg13g2_tielo spare_0_tie_0 (.L_LO(s0));
 sg13g2_nand2_1 spare_0_nand2_0 (.A(s0), .B(s0));
 RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (.A_CLK(ck1), .A_DIN({t1, t1}), .A_DOUT({n1, q}));
endmodule
NETLIST

header=$'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w'
{
    echo "$header"
    printf 'clkbuf_0_clk\tsg13g2_buf_8\t1e-3\t1e-3\t0\t2e-3\n'
    printf 'clockgate$_1\tsg13g2_slgcp_1\t1e-3\t0\t0\t1e-3\n'
    printf 'clkbuf_leaf_0_clk\tsg13g2_buf_1\t5e-4\t5e-4\t0\t1e-3\n'
    printf 'r[0]$_DFF_\tsg13g2_sdfrbpq_1\t2e-3\t0\t0\t2e-3\n'
    printf 'r[1]$_DFF_\tsg13g2_sdfrbpq_1\t2e-3\t0\t0\t2e-3\n'
    printf 'rebuffer12\tsg13g2_buf_2\t1e-3\t0\t0\t1e-3\n'
    printf 'tie_0\tsg13g2_tiehi\t0\t0\t0\t0\n'
    printf 'spare_0_tie_0\tsg13g2_tielo\t0\t0\t1e-6\t1e-6\n'
    printf 'spare_0_nand2_0\tsg13g2_nand2_1\t0\t0\t2e-6\t2e-6\n'
    printf 'u_macro\tRM_IHPSG13_1P_256x64_c2_bm_bist\t4e-3\t0\t0\t4e-3\n'
    printf 'FILLER_0_0\tsg13g2_fill_8\t0\t0\t0\t0\n'
} > "$work/good/power/instances.tsv"

failures=0
expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/out.txt" 2>&1
    local got=$?
    if [ "$got" -ne "$want" ]; then
        echo "FAIL $name: exit $got, expected $want"; sed 's/^/    /' "$work/out.txt"; failures=$((failures + 1))
    else
        echo "pass $name (exit $got)"
    fi
}

expect 0 good python3 $script "$work/good" "$work/top.v" --levels
for line in "clock tree .* 2 .* 3.000" "clock gates .* 1 .* 1.000" "registers .* 2 .* 4.000" \
        "SRAMs .* 1 .* 4.000" "rebuffer .* 1 .* 1.000" "spares .* 2 .* 0.003" "total .* 11 .* 13.003" "cells from the port to a register or bank: 1 to 2"; do
    if ! grep -Eq "$line" "$work/out.txt"; then
        echo "FAIL good: no line matching '$line'"; cat "$work/out.txt"; failures=$((failures + 1))
    fi
done

damage() {
    local name=$1 edit=$2
    mkdir -p "$work/$name/power"
    sed -e "$edit" "$work/good/power/instances.tsv" > "$work/$name/power/instances.tsv"
    expect 1 "$name" python3 $script "$work/$name" "$work/top.v"
}
damage short_line '3s/\t0\t0\t1e-3$//'
damage not_a_number '4s/5e-4/five/'
damage bad_total '5s/2e-3$/9e-3/'
damage bad_header '1s/total_w/total/'
damage unknown_instance '6s/^r\[1\]/r[7]/'
damage wrong_cell '7s/sg13g2_buf_2/sg13g2_buf_4/'
damage empty '2,$d'
mkdir -p "$work/missing"
expect 1 missing_table python3 $script "$work/missing" "$work/top.v"
expect 1 missing_netlist python3 $script "$work/good" "$work/none.v"
grep -v "rebuffer12" "$work/top.v" > "$work/short.v"
expect 1 instance_not_in_table python3 $script "$work/good" "$work/short.v"

echo "$failures failures"
[ "$failures" -eq 0 ]
