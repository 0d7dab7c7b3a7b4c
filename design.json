{
  "top": "brx",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx.sv",
    "rtl/brx_alloc_if.sv",
    "rtl/brx_block_align.sv",
    "rtl/brx_cdc_fifo.sv",
    "rtl/brx_checker.sv",
    "rtl/brx_clk_gate.sv",
    "rtl/brx_clk_mux.sv",
    "rtl/brx_crc32.sv",
    "rtl/brx_cw_port.sv",
    "rtl/brx_egress.sv",
    "rtl/brx_ingress.sv",
    "rtl/brx_lane.sv",
    "rtl/brx_mpcp.sv",
    "rtl/brx_ring_bridge.sv",
    "rtl/brx_ring_node.sv",
    "rtl/brx_rst_sync.sv",
    "rtl/brx_rx66.sv",
    "rtl/brx_rx8b10b.sv",
    "rtl/brx_sram_fifo.sv",
    "rtl/brx_sram_llid.sv",
    "rtl/brx_sram_qstate.sv",
    "rtl/brx_sram_sched.sv",
    "rtl/brx_sram_store.sv",
    "rtl/brx_store.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_sync_corr.sv",
    "rtl/brx_test_clk_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs10_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    },
    {
      "port": "pcs1_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_b_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "model/brx_model_pkg.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=first_frame",
      "+test=lanes10g",
      "+test=burst_end",
      "+test=rates",
      "+test=errors",
      "+test=checker",
      "+test=report",
      "+test=credit",
      "+test=ring_race",
      "+test=reset_alone",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+12",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brx_func_10g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
