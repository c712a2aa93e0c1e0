{
  "top": "tcd_port",
  "files": [
    "build/eco1/src/rtl/tcd_pkg.sv",
    "build/eco1/src/rtl/tcd_sync.sv",
    "build/eco1/src/rtl/tcd_reset_sync.sv",
    "build/eco1/src/rtl/tcd_clock_gate.sv",
    "build/eco1/src/rtl/tcd_port_input.sv",
    "build/eco1/src/rtl/tcd_port_rebuild.sv",
    "build/eco1/src/rtl/tcd_port_xbar.sv",
    "build/eco1/src/rtl/tcd_port_check.sv",
    "build/eco1/src/rtl/tcd_port_fifo.sv",
    "build/eco1/src/rtl/tcd_port_output.sv",
    "build/eco1/src/rtl/tcd_port_lane_clock.sv",
    "build/eco1/src/rtl/tcd_port_link.sv",
    "build/eco1/src/rtl/tcd_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "port_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcd_tb",
    "files": [
      "build/eco1/src/rtl/tcd_ctx_ram.sv",
      "build/eco1/src/rtl/tcd_ctrl_counter.sv",
      "build/eco1/src/rtl/tcd_ctrl_bind.sv",
      "build/eco1/src/rtl/tcd_ctrl_ahb.sv",
      "build/eco1/src/rtl/tcd_ctrl_regs.sv",
      "build/eco1/src/rtl/tcd_ctrl.sv",
      "build/eco1/src/rtl/tcd_ingress.sv",
      "build/eco1/src/rtl/tcd_aligner.sv",
      "build/eco1/src/rtl/tcd_lock.sv",
      "build/eco1/src/rtl/tcd_dispatch.sv",
      "build/eco1/src/rtl/rockling_tcd.sv",
      "build/eco1/src/tb/tcd_stimulus.sv",
      "build/eco1/src/tb/tcd_model.sv",
      "build/eco1/src/tb/tcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=lock_offsets",
      "+test=spacing",
      "+test=block_errors",
      "+test=port_reset",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=reset_all",
      "+test=ahb_traffic",
      "+test=credit_stall",
      "+test=idle_lock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/tb/tcd_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcd_port/config.mk",
    "sdc": [
      "constraints/tcd_port.func.sdc"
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
