{
  "top": "pcl_top",
  "files": [
    "build/eco1/src/rtl/pcl_sync2.v",
    "build/eco1/src/rtl/pcl_clock_gate.v",
    "build/eco1/src/rtl/pcl_sram_match.v",
    "build/eco1/src/rtl/pcl_match_and.v",
    "build/eco1/src/rtl/pcl_ffc_stage.v",
    "build/eco1/src/rtl/pcl_part.v",
    "build/eco1/src/rtl/pcl_sram_gsel.v",
    "build/eco1/src/rtl/pcl_sram_action.v",
    "build/eco1/src/rtl/pcl_ahb_regs.v",
    "build/eco1/src/rtl/pcl_commit_ctrl.v",
    "build/eco1/src/rtl/pcl_input_stage.v",
    "build/eco1/src/rtl/pcl_merge_stage.v",
    "build/eco1/src/rtl/pcl_result_fifo.v",
    "build/eco1/src/rtl/pcl_top.v"
  ],
  "inc": [
    "build/eco1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "pcl_tb",
    "files": [
      "build/eco1/src/model/pcl_model.sv",
      "build/eco1/src/tb/pcl_tb_pkg.sv",
      "build/eco1/src/tb/pcl_tb.sv"
    ],
    "inc": [
      "build/eco1/src/rtl"
    ],
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=backpressure",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=commit_reset",
      "+test=overwrite",
      "+test=partitions",
      "+test=busy",
      "+test=traffic +seed=3 +hclk_ns=0.37",
      "+test=commit_reset +seed=2 +hclk_ns=0.37"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/pcl_model.sv",
  "macros": [
    "pcl_part",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_top/config.mk",
    "sdc": [
      "constraints/pcl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Customized TCAM Architecture for Multi-Match Packet Classification"
    ]
  }
}
