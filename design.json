{
  "top": "dsf_top",
  "files": [
    "rtl/dsf_sync.sv",
    "rtl/dsf_clock_gate.sv",
    "rtl/dsf_clkctl.sv",
    "rtl/dsf_csr.sv",
    "rtl/dsf_sram_bank.sv",
    "rtl/dsf_buffer.sv",
    "rtl/dsf_bank_arb.sv",
    "rtl/dsf_colmux.sv",
    "rtl/dsf_rs_column.sv",
    "rtl/dsf_rs_enc.sv",
    "rtl/dsf_ldpc_enc.sv",
    "rtl/dsf_framer.sv",
    "rtl/dsf_packer.sv",
    "rtl/dsf_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dsf_tb",
    "files": ["tb/dsf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_records",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=credit_stall",
      "+test=csr_errors",
      "+test=length_tlast",
      "+test=flush",
      "+test=apply_sets",
      "+test=random_mix",
      "+test=held_sets",
      "+test=flush_slot_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsf_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dsf_func.sdc"]},
  "goal": {"figure": "bench_set_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
