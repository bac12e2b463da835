{
  "top": "xbs_port_group",
  "files": [
    "rtl/xbs_pkg.sv",
    "rtl/xbs_clock_gate.sv",
    "rtl/xbs_sram_128x64.sv",
    "rtl/xbs_sram_64x64_2p.sv",
    "rtl/xbs_voq.sv",
    "rtl/xbs_staging.sv",
    "rtl/xbs_tracker.sv",
    "rtl/xbs_send.sv",
    "rtl/xbs_port.sv",
    "rtl/xbs_port_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xbs_tb",
    "instance": "dut.u_pg0",
    "files": [
      "rtl/xbs_rr_arbiter.sv",
      "rtl/xbs_reset_sync.sv",
      "rtl/xbs_clock_div2.sv",
      "rtl/xbs_reset_tree.sv",
      "rtl/xbs_slot_timer.sv",
      "rtl/xbs_resolver.sv",
      "rtl/xbs_egress_out.sv",
      "rtl/xbs_ack_count.sv",
      "rtl/xbs_matcher.sv",
      "rtl/xbs_axi_slave.sv",
      "rtl/xbs_reg_file.sv",
      "rtl/xbs_top.sv",
      "model/xbs_ref_model.sv",
      "tb/xbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=fast_ingress",
      "+test=uniform +seed=1",
      "+test=hotspot",
      "+test=busy_output",
      "+test=exhaust",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=reset_order",
      "+test=entries",
      "+test=axi_reset_hold",
      "+test=core_reset_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbs_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbs_port_group.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
