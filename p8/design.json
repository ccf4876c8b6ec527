{
  "top": "bch_decoder",
  "files": [
    "build/p8/src/rtl/bch_pkg.sv",
    "build/p8/src/rtl/bch_buffer.sv",
    "build/p8/src/rtl/bch_cdc_config.sv",
    "build/p8/src/rtl/bch_cdc_event.sv",
    "build/p8/src/rtl/bch_chien.sv",
    "build/p8/src/rtl/bch_clock_gate.sv",
    "build/p8/src/rtl/bch_correct.sv",
    "build/p8/src/rtl/bch_decoder.sv",
    "build/p8/src/rtl/bch_gf_mul.sv",
    "build/p8/src/rtl/bch_gf_mul_const.sv",
    "build/p8/src/rtl/bch_gf_square.sv",
    "build/p8/src/rtl/bch_regs.sv",
    "build/p8/src/rtl/bch_release.sv",
    "build/p8/src/rtl/bch_reset_mux.sv",
    "build/p8/src/rtl/bch_reset_sync.sv",
    "build/p8/src/rtl/bch_solver.sv",
    "build/p8/src/rtl/bch_sram.sv",
    "build/p8/src/rtl/bch_sync.sv",
    "build/p8/src/rtl/bch_syndrome.sv"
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
      "build/p8/src/tb/bch_tb_pkg.sv",
      "build/p8/src/tb/bch_decoder_tb.sv"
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
      "+test=registers,config_crossing",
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
    "config": "flow/p8/config.mk",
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
