{
  "top": "ds_fec",
  "files": [
    "rtl/ds_fec_pkg.sv",
    "rtl/ds_fec_schedule_pkg.sv",
    "rtl/ds_fec.sv",
    "rtl/ds_fec_bch.sv",
    "rtl/ds_fec_bch_chien.sv",
    "rtl/ds_fec_bch_gf_constant.sv",
    "rtl/ds_fec_bch_gf_multiply.sv",
    "rtl/ds_fec_bch_gf_square.sv",
    "rtl/ds_fec_bch_locator.sv",
    "rtl/ds_fec_bch_syndrome.sv",
    "rtl/ds_fec_cfg_bridge.sv",
    "rtl/ds_fec_chanbuf.sv",
    "rtl/ds_fec_counters.sv",
    "rtl/ds_fec_demapper.sv",
    "rtl/ds_fec_hd_mem.sv",
    "rtl/ds_fec_input.sv",
    "rtl/ds_fec_lane.sv",
    "rtl/ds_fec_ldpc_app_bank.sv",
    "rtl/ds_fec_ldpc_core.sv",
    "rtl/ds_fec_ldpc_magnitude_memory.sv",
    "rtl/ds_fec_ldpc_parity_load.sv",
    "rtl/ds_fec_ldpc_sign_memory.sv",
    "rtl/ds_fec_mac_out.sv",
    "rtl/ds_fec_mac_slice.sv",
    "rtl/ds_fec_output_pass.sv",
    "rtl/ds_fec_profile_mem.sv",
    "rtl/ds_fec_regs.sv",
    "rtl/ds_fec_reset_sync.sv",
    "rtl/ds_fec_rotator.sv",
    "rtl/ds_fec_sram_256x128.sv",
    "rtl/ds_fec_sram_256x256.sv",
    "rtl/ds_fec_sync.sv",
    "rtl/ds_fec_thru.sv",
    "rtl/ds_fec_transposer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ds_fec_tb",
    "files": [
      "tb/ds_fec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loadings",
      "+test=shortened",
      "+test=bch",
      "+test=lone",
      "+test=core_reset",
      "+test=reset_ports",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+4",
      "+test=registers",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ds_fec_func.sdc"
    ]
  },
  "goal": {
    "figure": "codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
