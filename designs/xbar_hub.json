{
  "top": "xbar_hub",
  "files": [
    "rtl/lib/sram_256x32.v",
    "rtl/lib/regfile_64x64.v",
    "rtl/hub_*.v",
    "rtl/xbar_hub.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/lib/sram_256x64.v",
      "rtl/lib/clock_gate.v",
      "rtl/lib/sync_2ff.v",
      "rtl/lib/sync_reset.v",
      "rtl/quad_*.v",
      "rtl/xbar_quad.v",
      "rtl/top_*.v",
      "rtl/xbar_top.v",
      "tb/xbar_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_hub",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=wake",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=regs",
      "+test=fence",
      "+test=orders",
      "+test=latency",
      "+test=landing_burst",
      "+test=schedule",
      "+test=rewrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_hub/config.mk",
    "sdc": [
      "constraints/xbar_hub.sdc"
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
