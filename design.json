{
  "top": "waitara_sps",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/rx_frontend.sv",
    "rtl/checksum_accumulator.sv",
    "rtl/header_parser.sv",
    "rtl/flow_table.sv",
    "rtl/delay_line.sv",
    "rtl/head_queue.sv",
    "rtl/merge_selector.sv",
    "rtl/egress_unpacker.sv",
    "rtl/mgmt_unit.sv",
    "rtl/flow_counters.sv",
    "rtl/waitara_sps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "clk_rx_a",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "clk_rx_b",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_b_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waitara_sps_tb",
    "files": [
      "model/sps_model_pkg.sv",
      "tb/sps_tb_pkg.sv",
      "tb/tb_mac.sv",
      "tb/waitara_sps_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone_copy",
      "+test=seqnum",
      "+test=long_frames",
      "+test=backpressure",
      "+test=mgmt_load",
      "+test=mgmt_skew",
      "+test=region",
      "+test=errors",
      "+test=resets_rx",
      "+test=resets_core",
      "+test=merge_findings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sps_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
