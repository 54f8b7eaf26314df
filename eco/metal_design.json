{
  "top": "dsf_top",
  "files": [
    "build/metal/src/rtl/dsf_sync.sv",
    "build/metal/src/rtl/dsf_clock_gate.sv",
    "build/metal/src/rtl/dsf_clkctl.sv",
    "build/metal/src/rtl/dsf_csr.sv",
    "build/metal/src/rtl/dsf_sram_bank.sv",
    "build/metal/src/rtl/dsf_buffer.sv",
    "build/metal/src/rtl/dsf_bank_arb.sv",
    "build/metal/src/rtl/dsf_colmux.sv",
    "build/metal/src/rtl/dsf_rs_column.sv",
    "build/metal/src/rtl/dsf_rs_enc.sv",
    "build/metal/src/rtl/dsf_ldpc_enc.sv",
    "build/metal/src/rtl/dsf_framer.sv",
    "build/metal/src/rtl/dsf_packer.sv",
    "build/metal/src/rtl/dsf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsf_tb",
    "files": [
      "build/metal/src/tb/dsf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_metal"
    ],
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
      "+test=urgent_limits",
      "+test=credit_pressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dsf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
