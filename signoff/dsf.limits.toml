# Porirua-DSF formatter: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
# planned size about 31,000 cells; ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "wch_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# throughput: steady-state cycles between sub data sets at full input rate
[[goal]]
figure = "bench_set_cycles"
max = 1200

# outline: the 3:2 core at 56% utilisation; from release 1.5 the 348-row core of 4,110 or 4,111 sites
# that 56% gives at the recovered cell area
[[goal]]
figure = "die_area_um2"
max = 2738100

# power recovery for release 1.1: workload power at the typical corner, both revisions
# (release 1.0 measured 47.2 mW)
[[goal]]
figure = "power_mw"
max = 42.0
