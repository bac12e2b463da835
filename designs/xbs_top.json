{
  "top": "xbs_top",
  "files": [
    "rtl/xbs_pkg.sv",
    "rtl/xbs_[!p]*.sv",
    "rtl/xbs_p[!k]*.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbs_tb",
    "files": [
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
      "+test=entries",
      "+test=overtake",
      "+test=axi_reset_hold",
      "+test=core_reset_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbs_ref_model.sv",
  "macros": [
    "xbs_port_group",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xbs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
