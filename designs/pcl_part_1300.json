{
  "top": "pcl_part",
  "files": [
    "rtl/pcl_clock_gate.v",
    "rtl/pcl_sram_match.v",
    "rtl/pcl_match_and.v",
    "rtl/pcl_ffc_stage.v",
    "rtl/pcl_part.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcl_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/pcl_sync2.v",
      "rtl/pcl_sram_gsel.v",
      "rtl/pcl_sram_action.v",
      "rtl/pcl_ahb_regs.v",
      "rtl/pcl_commit_ctrl.v",
      "rtl/pcl_input_stage.v",
      "rtl/pcl_merge_stage.v",
      "rtl/pcl_result_fifo.v",
      "rtl/pcl_top.v",
      "model/pcl_model.sv",
      "tb/pcl_tb_pkg.sv",
      "tb/pcl_tb.sv"
    ],
    "inc": [
      "rtl"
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
  "model": "model/pcl_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_part/config.mk",
    "sdc": [
      "constraints/pcl_part.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Customized TCAM Architecture for Multi-Match Packet Classification"
    ]
  }
}
