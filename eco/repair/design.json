{
  "top": "skiver_dcu",
  "files": [
    "build/repair/src/rtl/dcu_sync.sv",
    "build/repair/src/rtl/dcu_reset_sync.sv",
    "build/repair/src/rtl/dcu_clock_gate.sv",
    "build/repair/src/rtl/dcu_sram_2048x39.sv",
    "build/repair/src/rtl/dcu_sram_256x64.sv",
    "build/repair/src/rtl/dcu_sram_128x64.sv",
    "build/repair/src/rtl/dcu_sram_256x32.sv",
    "build/repair/src/rtl/dcu_sram_256x128.sv",
    "build/repair/src/rtl/dcu_bist_collar.sv",
    "build/repair/src/rtl/dcu_mbist.sv",
    "build/repair/src/rtl/dcu_reg_bridge.sv",
    "build/repair/src/rtl/dcu_regs.sv",
    "build/repair/src/rtl/dcu_pixel_in.sv",
    "build/repair/src/rtl/dcu_filter.sv",
    "build/repair/src/rtl/dcu_push.sv",
    "build/repair/src/rtl/dcu_pull.sv",
    "build/repair/src/rtl/dcu_seq.sv",
    "build/repair/src/rtl/dcu_backproj.sv",
    "build/repair/src/rtl/dcu_normal.sv",
    "build/repair/src/rtl/dcu_map_out.sv",
    "build/repair/src/rtl/skiver_dcu.sv"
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
      "build/repair/src/tb/dcu_fault_pkg.sv",
      "build/repair/src/tb/dcu_tb_pkg.sv",
      "build/repair/src/tb/dcu_tb.sv"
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
      "+test=ctl_reset",
      "+test=counters",
      "+test=bist_abandon"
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
