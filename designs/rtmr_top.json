{
  "top": "rtmr_top",
  "files": [
    "rtl/common/rtmr_pkg.sv",
    "rtl/common/rtmr_sync.sv",
    "rtl/common/rtmr_reset_sync.sv",
    "rtl/common/rtmr_clock_gate.sv",
    "rtl/lane/rtmr_eb_ram.sv",
    "rtl/lane/rtmr_block_lock.sv",
    "rtl/lane/rtmr_os_detect.sv",
    "rtl/lane/rtmr_eb_write.sv",
    "rtl/lane/rtmr_lane_rx.sv",
    "rtl/lane/rtmr_eb_read.sv",
    "rtl/lane/rtmr_tx_realign.sv",
    "rtl/lane/rtmr_prbs_gen.sv",
    "rtl/lane/rtmr_prbs_check.sv",
    "rtl/lane/rtmr_lane_tx.sv",
    "rtl/lane/rtmr_cadence.sv",
    "rtl/lane/rtmr_lane.sv",
    "rtl/port/rtmr_link_tx.sv",
    "rtl/port/rtmr_link_rx.sv",
    "rtl/port/rtmr_top_link.sv",
    "rtl/port/rtmr_lane_align.sv",
    "rtl/port/rtmr_link_train.sv",
    "rtl/port/rtmr_ring_hop.sv",
    "rtl/port/rtmr_port_regs.sv",
    "rtl/port/rtmr_ring_node.sv",
    "rtl/port/rtmr_port.sv",
    "rtl/top/rtmr_event_queue.sv",
    "rtl/top/rtmr_eventlog_ram.sv",
    "rtl/top/rtmr_event_log.sv",
    "rtl/top/rtmr_regspace_ram.sv",
    "rtl/top/rtmr_regspace.sv",
    "rtl/top/rtmr_top_regs.sv",
    "rtl/top/rtmr_ring_entry.sv",
    "rtl/top/rtmr_sb_crc.sv",
    "rtl/top/rtmr_sb_frame_rx.sv",
    "rtl/top/rtmr_sb_frame_tx.sv",
    "rtl/top/rtmr_sb_local.sv",
    "rtl/top/rtmr_sb_uart_rx.sv",
    "rtl/top/rtmr_sb_uart_tx.sv",
    "rtl/top/rtmr_sideband.sv",
    "rtl/top/rtmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "p0_h0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p0_h1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p0_d0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p0_d1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p1_h0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p1_h1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p1_d0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p1_d1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p2_h0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p2_h1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p2_d0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p2_d1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p3_h0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p3_h1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p3_d0_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "p3_d1_rx_clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "port": "p0_h0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_h1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_d0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_d1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_h0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_h1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_d0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_d1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_h0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_h1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_d0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_d1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_h0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_h1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_d0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_d1_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtmr_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_L.v",
      "tb/rtmr_tb_pkg.sv",
      "tb/rtmr_tb_env_pkg.sv",
      "tb/rtmr_tb_uart.sv",
      "tb/rtmr_tb_lane.sv",
      "tb/rtmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_skew",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=skip_align",
      "+test=eb_thresholds",
      "+test=prbs",
      "+test=training",
      "+test=ring",
      "+test=sideband",
      "+test=events",
      "+test=min_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rtmr_tb_pkg.sv",
  "macros": [
    "rtmr_port",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtmr_top/setup.tcl",
    "sdc": [
      "constraints/rtmr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
