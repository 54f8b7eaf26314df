# Porirua-DSF formatter, derivative with 512-word banks: the specification's limits (133 MHz grade alone)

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# sub data sets held in the buffer when the stream input stops during a write-channel stall
[[goal]]
figure = "bench_held_sets"
min = 4

# outline: the 3:2 core at 56% utilisation with the 512-word banks, at most 400 rows of 4,725 sites
[[goal]]
figure = "die_area_um2"
max = 3592600

# workload power at the typical corner: the 133 MHz grade's 42.0 mW plus the 512-word banks' 2.5 mW
# at the workload's reads and writes
[[goal]]
figure = "power_mw"
max = 44.5
