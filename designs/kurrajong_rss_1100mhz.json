{
  "top": "kurrajong_rss",
  "files": [
    "rtl/rss_clock_gate.sv",
    "rtl/rss_sync.sv",
    "rtl/rss_reset_sync.sv",
    "rtl/rss_sram_sp256x64.sv",
    "rtl/rss_sram_2p64x64.sv",
    "rtl/rss_sram_2p128x64.sv",
    "rtl/rss_ingress.sv",
    "rtl/rss_hash.sv",
    "rtl/rss_itable.sv",
    "rtl/rss_credit.sv",
    "rtl/rss_group_cache.sv",
    "rtl/rss_freelist.sv",
    "rtl/rss_ring_writer.sv",
    "build/kurrajong_rss_1100mhz/rtl/rss_cpl_stage.sv",
    "rtl/rss_regs.sv",
    "rtl/rss_axil_slave.sv",
    "rtl/rss_tap.sv",
    "rtl/rss_mbist.sv",
    "rtl/kurrajong_rss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kurrajong_rss_tb",
    "files": [
      "model/rss_ref_pkg.sv",
      "tb/kurrajong_rss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ipv6",
      "+test=onegroup",
      "+test=credit",
      "+test=returns",
      "+test=backpressure",
      "+test=axil",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_reset",
      "+test=idle",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rss_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kurrajong_rss_1100mhz/func.sdc"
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
