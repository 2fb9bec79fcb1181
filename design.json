{
  "top": "vta",
  "files": [
    "rtl/vta_icg.sv",
    "rtl/vta_sync.sv",
    "rtl/vta_reset_sync.sv",
    "rtl/vta_sram_key.sv",
    "rtl/vta_sram_feat.sv",
    "rtl/vta_event_counter.sv",
    "rtl/vta_apb.sv",
    "rtl/vta_regs.sv",
    "rtl/vta_ctrl.sv",
    "rtl/vta_in.sv",
    "rtl/vta_ifb.sv",
    "rtl/vta_pose.sv",
    "rtl/vta_issue.sv",
    "rtl/vta_compare.sv",
    "rtl/vta_fop.sv",
    "rtl/vta_merge.sv",
    "rtl/vta_drain.sv",
    "rtl/vta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "vta_tb",
    "files": [
      "tb/vta_tb_pkg.sv",
      "tb/vta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=collisions",
      "+test=overflow",
      "+test=ages",
      "+test=range",
      "+test=empty",
      "+test=backpressure",
      "+test=pose_per_tile",
      "+test=core_reset",
      "+test=pclk_reset",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vta.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
