{
  "top": "dsf_deep_top",
  "files": [
    "build/deep_eco/src/rtl/dsf_sync.sv",
    "build/deep_eco/src/rtl/dsf_clock_gate.sv",
    "build/deep_eco/src/rtl/dsf_clkctl.sv",
    "build/deep_eco/src/rtl/dsf_csr.sv",
    "build/deep_eco/src/rtl/dsf_sram_bank.sv",
    "build/deep_eco/src/rtl/dsf_buffer.sv",
    "build/deep_eco/src/rtl/dsf_bank_arb.sv",
    "build/deep_eco/src/rtl/dsf_colmux.sv",
    "build/deep_eco/src/rtl/dsf_rs_column.sv",
    "build/deep_eco/src/rtl/dsf_rs_enc.sv",
    "build/deep_eco/src/rtl/dsf_ldpc_enc.sv",
    "build/deep_eco/src/rtl/dsf_framer.sv",
    "build/deep_eco/src/rtl/dsf_packer.sv",
    "build/deep_eco/src/rtl/dsf_top.sv",
    "build/deep_eco/src/rtl/dsf_deep_top.sv"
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
      "build/deep_eco/src/tb/dsf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/deep",
      "+test=short_records +cases=tests/cases/deep",
      "+test=core_reset +cases=tests/cases/deep",
      "+test=cfg_reset +cases=tests/cases/deep",
      "+test=credit_stall +cases=tests/cases/deep",
      "+test=csr_errors +cases=tests/cases/deep",
      "+test=length_tlast +cases=tests/cases/deep",
      "+test=flush +cases=tests/cases/deep",
      "+test=apply_sets +cases=tests/cases/deep",
      "+test=random_mix +cases=tests/cases/deep",
      "+test=credit_pressure +cases=tests/cases/deep",
      "+test=urgent_slots +cases=tests/cases/deep"
    ],
    "defines": [
      "DSF_DEEP"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deep/config.mk",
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
  },
  "defines": [
    "DSF_DEEP"
  ]
}
