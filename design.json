{
  "top": "wfe_top",
  "files": [
    "rtl/lane/lane_pkg.sv",
    "rtl/common/wfe_clock_gate.sv",
    "rtl/common/wfe_sram_256x128.sv",
    "rtl/common/wfe_sram_256x128_banks.sv",
    "rtl/common/wfe_sram_32x46.sv",
    "rtl/common/wfe_sync2.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/lane_fill.sv",
    "rtl/lane/lane_group.sv",
    "rtl/lane/lane_il.sv",
    "rtl/lane/lane_nodebuf.sv",
    "rtl/lane/lane_otu.sv",
    "rtl/lane/lane_reduce.sv",
    "rtl/lane/lane_stack.sv",
    "rtl/lane/lane_walker.sv",
    "rtl/lane/wfe_lane.sv",
    "rtl/top/top_apb.sv",
    "rtl/top/top_cache.sv",
    "rtl/top/top_csr.sv",
    "rtl/top/top_desc.sv",
    "rtl/top/top_lane_port.sv",
    "rtl/top/top_miss.sv",
    "rtl/top/top_req.sv",
    "rtl/top/top_rsp.sv",
    "rtl/top/top_unpack.sv",
    "rtl/top/top_xbar.sv",
    "rtl/top/wfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "wfe_top_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_L.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_32x46.v",
      "tb/wfe_tb_pkg.sv",
      "tb/wfe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tags",
      "+test=wide",
      "+test=mirror",
      "+test=overflow",
      "+test=replay",
      "+test=contention",
      "+test=core_reset +apb_cut",
      "+test=apb_reset",
      "+test=invalidate",
      "+test=errors",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wfe_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "wfe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wfe_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
