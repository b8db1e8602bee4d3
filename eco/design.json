{
  "top": "ces_top",
  "files": [
    "build/eco1/rtl/ces_pkg.sv",
    "build/eco1/rtl/ces_acr.sv",
    "build/eco1/rtl/ces_acr_adder.sv",
    "build/eco1/rtl/ces_apb.sv",
    "build/eco1/rtl/ces_clock_gate.sv",
    "build/eco1/rtl/ces_counter_engine.sv",
    "build/eco1/rtl/ces_packetizer.sv",
    "build/eco1/rtl/ces_playout.sv",
    "build/eco1/rtl/ces_reassembler.sv",
    "build/eco1/rtl/ces_regs.sv",
    "build/eco1/rtl/ces_reset_stage.sv",
    "build/eco1/rtl/ces_reset_sync.sv",
    "build/eco1/rtl/ces_segmenter.sv",
    "build/eco1/rtl/ces_sram_256x32.sv",
    "build/eco1/rtl/ces_sram_512x32.sv",
    "build/eco1/rtl/ces_sync.sv",
    "build/eco1/rtl/ces_timebase.sv",
    "build/eco1/rtl/ces_top.sv"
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
      "build/eco1/model/ces_model_pkg.sv",
      "build/eco1/tb/ces_tb.sv"
    ],
    "inc": [
      "build/eco1/tb"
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
