{
  "top": "ctb",
  "files": [
    "rtl/ctb_pkg.sv",
    "rtl/ctb.sv",
    "rtl/ctb_bank_xbar.sv",
    "rtl/ctb_bin_pack.sv",
    "rtl/ctb_cfg_sync.sv",
    "rtl/ctb_clock_gate.sv",
    "rtl/ctb_context.sv",
    "rtl/ctb_intra_bin.sv",
    "rtl/ctb_lane.sv",
    "rtl/ctb_line_buffer.sv",
    "rtl/ctb_mpm.sv",
    "rtl/ctb_queue.sv",
    "rtl/ctb_reset_sync.sv",
    "rtl/ctb_revision_cell.sv",
    "rtl/ctb_ring_node.sv",
    "rtl/ctb_split_bin.sv",
    "rtl/ctb_sram_128x64.sv",
    "rtl/ctb_sram_256x32.sv",
    "rtl/ctb_sync.sv",
    "rtl/ctb_walker.sv",
    "rtl/ctb_wavefront.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctb_tb",
    "files": [
      "tb/ctb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload_4lane",
      "+test=one_cu_4lane",
      "+test=banks_4lane",
      "+test=latency_4lane",
      "+test=stalls_4lane",
      "+test=core_reset_4lane",
      "+test=ring_reset_base3_rev0_4lane",
      "+test=config_change_4lane",
      "+test=boundaries_4lane",
      "+test=errors_4lane",
      "+test=contexts_4lane",
      "+test=random_4lane"
    ],
    "defines": {
      "CTB_LANES": "4"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/ctb_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_4lane.mk",
    "sdc": [
      "constraints/ctb_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin_cus_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "CTB_LANES": "4"
  }
}
