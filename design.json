{
  "top": "skiver_dcu",
  "files": [
    "rtl/dcu_sync.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_sram_2048x39.sv",
    "rtl/dcu_sram_256x64.sv",
    "rtl/dcu_sram_128x64.sv",
    "rtl/dcu_sram_256x32.sv",
    "rtl/dcu_sram_256x128.sv",
    "rtl/dcu_bist_collar.sv",
    "rtl/dcu_mbist.sv",
    "rtl/dcu_reg_bridge.sv",
    "rtl/dcu_regs.sv",
    "rtl/dcu_pixel_in.sv",
    "rtl/dcu_filter.sv",
    "rtl/dcu_push.sv",
    "rtl/dcu_pull.sv",
    "rtl/dcu_seq.sv",
    "rtl/dcu_backproj.sv",
    "rtl/dcu_normal.sv",
    "rtl/dcu_map_out.sv",
    "rtl/skiver_dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/dcu_fault_pkg.sv",
      "tb/dcu_tb_pkg.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_b",
      "+test=widths",
      "+test=odd",
      "+test=frames",
      "+test=tables",
      "+test=registers",
      "+test=core_reset",
      "+test=ctl_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/skiver_dcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
