{
  "top": "its",
  "files": [
    "rtl/its_pkg.sv",
    "rtl/its_clock_gate.sv",
    "rtl/its_sync.sv",
    "rtl/its_reset_sync.sv",
    "rtl/its_sram_64x256.sv",
    "rtl/its_sram_256x64.sv",
    "rtl/its_sram_256x32.sv",
    "rtl/its_sram_32x46.sv",
    "rtl/its_msi_in.sv",
    "rtl/its_xlate.sv",
    "rtl/its_tracker.sv",
    "rtl/its_redist_port.sv",
    "rtl/its_cmd_fetch.sv",
    "rtl/its_cmd_exec.sv",
    "rtl/its_table_walk.sv",
    "rtl/its_axi_mgr.sv",
    "rtl/its_apb_if.sv",
    "rtl/its_regs.sv",
    "rtl/its.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "its_tb",
    "files": [
      "tb/its_model.sv",
      "tb/its_tb_pkg.sv",
      "tb/its_tb_axi.sv",
      "tb/its_tb_redist.sv",
      "tb/its_tb_apb.sv",
      "tb/its_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=commands",
      "+test=sync_move",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=capacity",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/its_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
