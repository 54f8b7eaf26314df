# modes of the 160 MHz speed grade: the functional constraints take the core period from DSF_CORE_PERIOD
# (cfg_clk is core_clk divided by 2); scan shift runs at 25 MHz in both grades

[[mode]]
name = "func"
sdc = ["constraints/dsf_func.sdc"]
vars = { DSF_CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/dsf_shift.sdc"]

# the workload's activity at the grade's own clock
[power]
workload = "test=workload +period_ns=6.25"
