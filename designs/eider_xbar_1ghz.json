{
  "top": "eider_xbar",
  "files": [
    "rtl/eider_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/alloc*.sv",
    "rtl/ingress*.sv",
    "rtl/xbar_*.sv",
    "rtl/crossbar.sv",
    "rtl/axi*.sv",
    "rtl/revision_ties.sv",
    "rtl/event_counters.sv",
    "rtl/eider_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "+test=workload +period_ns=1.0",
      "+test=unicast +period_ns=1.0",
      "+test=multicast +period_ns=1.0",
      "+test=backpressure +period_ns=1.0",
      "+test=errors +period_ns=1.0",
      "+test=reset +period_ns=1.0",
      "+test=starvation +period_ns=1.0",
      "+test=partners +period_ns=1.0",
      "+test=shared +period_ns=1.0",
      "+test=stopped_receiver +period_ns=1.0"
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
      "constraints/eider_xbar_1ghz.sdc"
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
