{
  "top": "ncb_top",
  "files": [
    "rtl/common/crc32_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/port/async_fifo.sv",
    "rtl/port/credit_sync.sv",
    "rtl/port/lane_align.sv",
    "rtl/port/lane_clock_switch.sv",
    "rtl/port/lane_deskew.sv",
    "rtl/port/lane_reset_control.sv",
    "rtl/port/ncb_port.sv",
    "rtl/port/noc_reset_handshake.sv",
    "rtl/port/port_registers.sv",
    "rtl/port/replay_request_sync.sv",
    "rtl/port/ring_node.sv",
    "rtl/port/rx_framer.sv",
    "rtl/port/rx_link.sv",
    "rtl/port/tx_builder.sv",
    "rtl/sram/sram_sp_256x128.sv",
    "rtl/sram/sram_tp_128x64.sv",
    "rtl/top/link_packer.sv",
    "rtl/top/ncb_top.sv",
    "rtl/top/noc_credit.sv",
    "rtl/top/noc_egress.sv",
    "rtl/top/noc_ingress.sv",
    "rtl/top/port_engine.sv",
    "rtl/top/replay_buffer.sv",
    "rtl/top/replay_write_queue.sv",
    "rtl/top/retry_exec.sv",
    "rtl/top/rx_buffer.sv",
    "rtl/top/top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_lane_clk_a",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_lane_clk_a",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_lane_clk_a",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_lane_clk_a",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p0_lane_clk_b",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p1_lane_clk_b",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p2_lane_clk_b",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "p3_lane_clk_b",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "port": "noc_rst_n",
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
      "port": "p0_lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncb_tb",
    "files": [
      "model/ncb_model_pkg.sv",
      "tb/ncb_bench_pkg.sv",
      "tb/ncb_noc_agent.sv",
      "tb/ncb_lane_channel.sv",
      "tb/ncb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 26,
    "plusargs": [
      "+test=workload",
      "+test=latency_full +seed=2",
      "+test=latency_half +seed=3",
      "+test=errors +seed=4",
      "+test=slip +seed=5",
      "+test=resets +seed=6",
      "+test=rate +seed=7",
      "+test=registers +seed=8 +verilator+rand+reset+2",
      "+test=resets +seed=9 +verilator+rand+reset+2",
      "+test=errors +seed=10",
      "+test=scan_clock +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "ncb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ncb_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}