{
  "top": "rockling_tcd",
  "files": [
    "rtl/tcd_pkg.sv",
    "rtl/tcd_sync.sv",
    "rtl/tcd_reset_sync.sv",
    "rtl/tcd_clock_gate.sv",
    "rtl/tcd_ctx_ram.sv",
    "rtl/tcd_ctrl_counter.sv",
    "rtl/tcd_ctrl_bind.sv",
    "rtl/tcd_ctrl_ahb.sv",
    "rtl/tcd_ctrl_regs.sv",
    "rtl/tcd_ctrl.sv",
    "rtl/tcd_ingress.sv",
    "rtl/tcd_aligner.sv",
    "rtl/tcd_lock.sv",
    "rtl/tcd_dispatch.sv",
    "rtl/tcd_port_input.sv",
    "rtl/tcd_port_rebuild.sv",
    "rtl/tcd_port_xbar.sv",
    "rtl/tcd_port_check.sv",
    "rtl/tcd_port_fifo.sv",
    "rtl/tcd_port_output.sv",
    "rtl/tcd_port_lane_clock.sv",
    "rtl/tcd_port_link.sv",
    "rtl/tcd_port.sv",
    "rtl/rockling_tcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "port_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "port_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcd_tb",
    "files": [
      "tb/tcd_stimulus.sv",
      "tb/tcd_model.sv",
      "tb/tcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=lock_offsets",
      "+test=spacing",
      "+test=block_errors",
      "+test=port_reset",
      "+test=core_reset",
      "+test=ahb_reset +verilator+rand+reset+1",
      "+test=reset_all",
      "+test=ahb_traffic",
      "+test=credit_stall",
      "+test=slip_lock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tcd_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "tcd_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rockling_tcd/config.mk",
    "sdc": [
      "constraints/rockling_tcd.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T G.709, Annex B (513B code blocks)"
    ]
  }
}
