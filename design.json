{
  "top": "bch_decoder",
  "files": [
    "rtl/bch_pkg.sv",
    "rtl/bch_buffer.sv",
    "rtl/bch_cdc_config.sv",
    "rtl/bch_cdc_event.sv",
    "rtl/bch_chien.sv",
    "rtl/bch_clock_gate.sv",
    "rtl/bch_correct.sv",
    "rtl/bch_decoder.sv",
    "rtl/bch_gf_mul.sv",
    "rtl/bch_gf_mul_const.sv",
    "rtl/bch_gf_square.sv",
    "rtl/bch_regs.sv",
    "rtl/bch_release.sv",
    "rtl/bch_reset_mux.sv",
    "rtl/bch_reset_sync.sv",
    "rtl/bch_solver.sv",
    "rtl/bch_sram.sv",
    "rtl/bch_sync.sv",
    "rtl/bch_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bch_decoder_tb",
    "files": [
      "tb/bch_tb_pkg.sv",
      "tb/bch_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/beyond_t.hex"
    ],
    "seconds": 14,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=patterns",
      "+test=locators",
      "+test=backpressure",
      "+test=uncorrectable",
      "+test=framing",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=single",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
