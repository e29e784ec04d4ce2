{
  "top": "eider_xbar",
  "files": [
    "build/eco/rtl/eider_pkg.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_sp_256x128.sv",
    "build/eco/rtl/sram_1r1w_128x64.sv",
    "build/eco/rtl/alloc*.sv",
    "build/eco/rtl/ingress*.sv",
    "build/eco/rtl/xbar_*.sv",
    "build/eco/rtl/crossbar.sv",
    "build/eco/rtl/axi*.sv",
    "build/eco/rtl/revision_ties.sv",
    "build/eco/rtl/event_counters.sv",
    "build/eco/rtl/eider_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eider_xbar_tb",
    "files": [
      "tb/eider_model.sv",
      "tb/eider_links.sv",
      "tb/eider_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=unicast +revision=eco",
      "+test=multicast +revision=eco",
      "+test=backpressure +revision=eco",
      "+test=errors +revision=eco",
      "+test=reset +revision=eco",
      "+test=starvation +revision=eco",
      "+test=partners +revision=eco",
      "+test=shared +revision=eco",
      "+test=priority +revision=eco",
      "+test=stopped_receiver +revision=eco"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/eider_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "ingress",
    "crossbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eider_xbar/settings.mk",
    "sdc": [
      "constraints/eider_xbar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable Broadcast Switch Architecture",
      "Implementation of a B-Link Interface Logic for a SCI Interconnect"
    ]
  }
}
