{
  "top": "ces_top",
  "files": [
    "rtl/ces_pkg.sv",
    "rtl/ces_acr.sv",
    "rtl/ces_acr_adder.sv",
    "rtl/ces_apb.sv",
    "rtl/ces_clock_gate.sv",
    "rtl/ces_counter_engine.sv",
    "rtl/ces_packetizer.sv",
    "rtl/ces_playout.sv",
    "rtl/ces_reassembler.sv",
    "rtl/ces_regs.sv",
    "rtl/ces_reset_stage.sv",
    "rtl/ces_reset_sync.sv",
    "rtl/ces_segmenter.sv",
    "rtl/ces_sram_256x32.sv",
    "rtl/ces_sram_512x32.sv",
    "rtl/ces_sync.sv",
    "rtl/ces_timebase.sv",
    "rtl/ces_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ces_tb",
    "files": [
      "model/ces_model_pkg.sv",
      "tb/ces_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=egress",
      "+test=acquire",
      "+test=malformed",
      "+test=acr +seed=3",
      "+test=ingress +seed=1",
      "+test=config",
      "+test=playout",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=11",
      "+test=reset_both +seed=13",
      "+test=clear_packet +seed=17"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
