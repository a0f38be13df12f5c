`timescale 1ns/1ps
// Port event counters after a power-up with lane_clk_b stopped
module ncb_power_up_tb;
  import ncb_model_pkg::*;
  import ncb_bench_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real PHASE_GRID_NS = 0.25;

  // Clocks start late enough for the power-up state to be set and released
  // at times of their own
  localparam real CLOCK_START_NS = 0.1;

  // Power-up resets. ring_rst_n falls shortly after time 0 and rises
  // between the two release limits, and the lane and NoC resets follow it by
  // 120 to 128 ns.
  localparam real RING_ASSERT_NS = 0.5;
  localparam real RING_RELEASE_MIN_NS = 15.0;
  localparam real RING_RELEASE_MAX_NS = 25.0;
  localparam real FOLLOW_MIN_NS = 120.0;
  localparam real FOLLOW_MAX_NS = 128.0;

  // The stopped-source release opens lane_clk no earlier than 17 ring_clk
  // cycles after the ring reset
  localparam real STOPPED_RELEASE_NS = 85.0;

  // Lane reset of an up link
  localparam real LANE_RESET_MIN_NS = 12.0;
  localparam real LANE_RESET_MAX_NS = 20.0;

  localparam real TRAFFIC_NS = 1000.0;

  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h03;
  localparam logic [7:0] REG_REPLAYS = 8'h04;
  localparam logic [7:0] REG_RETRAINS = 8'h05;

  // STATUS at full rate with source b stopped: branch a enabled, link up,
  // lanes locked
  localparam logic [15:0] STATUS_UP = 16'h011A;

  // Clocks and resets

  real noc_period = 1.0;
  real noc_phase = 0.0;
  real ring_phase = 0.0;
  real lane_phase_a [2] = '{0.0, 0.0};
  real ring_release_ns = 20.0;
  real noc_follow_ns = 120.0;
  real lane_follow_ns [4];
  int stopped_ports = 0;
  realtime watchdog_ns = 8000.0;
  string test_name = "counters";

  logic noc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic ring_rst_n = 1'b1;
  logic lane_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // lane_clk_b never runs
  logic lane_clk_b = 1'b0;

  initial begin
    #(CLOCK_START_NS);
    #(noc_phase);
    forever begin
      noc_clk = 1'b1;
      #(noc_period / 2.0);
      noc_clk = 1'b0;
      #(noc_period / 2.0);
    end
  end

  initial begin
    #(CLOCK_START_NS);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : lane_clocks
    logic clk_a = 1'b0;

    initial begin
      #(CLOCK_START_NS);
      #(lane_phase_a[pair]);
      forever begin
        clk_a = 1'b1;
        #1.0;
        clk_a = 1'b0;
        #1.0;
      end
    end
  end

  // Design signals

  logic         noc_in_valid [4];
  logic [127:0] noc_in_data [4];
  logic [2:0]   noc_in_vc [4];
  logic         noc_in_last [4];
  logic [7:0]   noc_in_credit [4];
  logic         noc_out_valid [4];
  logic [127:0] noc_out_data [4];
  logic [2:0]   noc_out_vc [4];
  logic         noc_out_last [4];
  logic [7:0]   noc_out_credit [4];
  logic [255:0] lane_rx_data [4];
  logic [255:0] lane_tx_data [4];
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [43:0]  scan_out;

  ncb_top dut (
    .noc_clk          (noc_clk),
    .noc_rst_n        (noc_rst_n),
    .p0_noc_in_valid  (noc_in_valid[0]),
    .p0_noc_in_data   (noc_in_data[0]),
    .p0_noc_in_vc     (noc_in_vc[0]),
    .p0_noc_in_last   (noc_in_last[0]),
    .p0_noc_in_credit (noc_in_credit[0]),
    .p0_noc_out_valid (noc_out_valid[0]),
    .p0_noc_out_data  (noc_out_data[0]),
    .p0_noc_out_vc    (noc_out_vc[0]),
    .p0_noc_out_last  (noc_out_last[0]),
    .p0_noc_out_credit(noc_out_credit[0]),
    .p0_lane_clk_a    (lane_clocks[0].clk_a),
    .p0_lane_clk_b    (lane_clk_b),
    .p0_lane_rst_n    (lane_rst_n[0]),
    .p0_lane_rx_data  (lane_rx_data[0]),
    .p0_lane_tx_data  (lane_tx_data[0]),
    .p1_noc_in_valid  (noc_in_valid[1]),
    .p1_noc_in_data   (noc_in_data[1]),
    .p1_noc_in_vc     (noc_in_vc[1]),
    .p1_noc_in_last   (noc_in_last[1]),
    .p1_noc_in_credit (noc_in_credit[1]),
    .p1_noc_out_valid (noc_out_valid[1]),
    .p1_noc_out_data  (noc_out_data[1]),
    .p1_noc_out_vc    (noc_out_vc[1]),
    .p1_noc_out_last  (noc_out_last[1]),
    .p1_noc_out_credit(noc_out_credit[1]),
    .p1_lane_clk_a    (lane_clocks[0].clk_a),
    .p1_lane_clk_b    (lane_clk_b),
    .p1_lane_rst_n    (lane_rst_n[1]),
    .p1_lane_rx_data  (lane_rx_data[1]),
    .p1_lane_tx_data  (lane_tx_data[1]),
    .p2_noc_in_valid  (noc_in_valid[2]),
    .p2_noc_in_data   (noc_in_data[2]),
    .p2_noc_in_vc     (noc_in_vc[2]),
    .p2_noc_in_last   (noc_in_last[2]),
    .p2_noc_in_credit (noc_in_credit[2]),
    .p2_noc_out_valid (noc_out_valid[2]),
    .p2_noc_out_data  (noc_out_data[2]),
    .p2_noc_out_vc    (noc_out_vc[2]),
    .p2_noc_out_last  (noc_out_last[2]),
    .p2_noc_out_credit(noc_out_credit[2]),
    .p2_lane_clk_a    (lane_clocks[1].clk_a),
    .p2_lane_clk_b    (lane_clk_b),
    .p2_lane_rst_n    (lane_rst_n[2]),
    .p2_lane_rx_data  (lane_rx_data[2]),
    .p2_lane_tx_data  (lane_tx_data[2]),
    .p3_noc_in_valid  (noc_in_valid[3]),
    .p3_noc_in_data   (noc_in_data[3]),
    .p3_noc_in_vc     (noc_in_vc[3]),
    .p3_noc_in_last   (noc_in_last[3]),
    .p3_noc_in_credit (noc_in_credit[3]),
    .p3_noc_out_valid (noc_out_valid[3]),
    .p3_noc_out_data  (noc_out_data[3]),
    .p3_noc_out_vc    (noc_out_vc[3]),
    .p3_noc_out_last  (noc_out_last[3]),
    .p3_noc_out_credit(noc_out_credit[3]),
    .p3_lane_clk_a    (lane_clocks[1].clk_a),
    .p3_lane_clk_b    (lane_clk_b),
    .p3_lane_rst_n    (lane_rst_n[3]),
    .p3_lane_rx_data  (lane_rx_data[3]),
    .p3_lane_tx_data  (lane_tx_data[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (44'h0),
    .scan_out         (scan_out)
  );

  // Power-up state of every port
  // The lane side's clear acknowledge and the receive link's up flag come up
  // at 1. In the lane clock switch, branch b comes up live, as its ICG latch
  // may hold 1, and branch a closed. lane_clk then stays stopped until the
  // stopped-source release has closed branch b, about 108 ns after the ring
  // reset. +switch_free leaves the switch to the run's start instead.
  // The values are forced at time 0, through the edges that the clocks make
  // when they settle from X, and released before the first real edge. The
  // registers keep them until they are clocked.
  initial begin
    bit switch_free;
    switch_free = $test$plusargs("switch_free");
    force dut.u_port0.u_registers.clear_done = 1'b1;
    force dut.u_port1.u_registers.clear_done = 1'b1;
    force dut.u_port2.u_registers.clear_done = 1'b1;
    force dut.u_port3.u_registers.clear_done = 1'b1;
    force dut.u_port0.u_rx_link.link_up = 1'b1;
    force dut.u_port1.u_rx_link.link_up = 1'b1;
    force dut.u_port2.u_rx_link.link_up = 1'b1;
    force dut.u_port3.u_rx_link.link_up = 1'b1;
    if (!switch_free) begin
      force dut.u_port0.u_clock_switch.live_b = 1'b1;
      force dut.u_port0.u_clock_switch.release_b = 1'b0;
      force dut.u_port0.u_clock_switch.release_b_stage1 = 1'b0;
      force dut.u_port0.u_clock_switch.release_b_stage2 = 1'b0;
      force dut.u_port0.u_clock_switch.enable_a = 1'b0;
      force dut.u_port0.u_clock_switch.live_a = 1'b0;
      force dut.u_port0.u_clock_switch.u_sync_a.stage1 = 2'b10;
      force dut.u_port0.u_clock_switch.u_sync_a.stage2 = 2'b10;
      force dut.u_port1.u_clock_switch.live_b = 1'b1;
      force dut.u_port1.u_clock_switch.release_b = 1'b0;
      force dut.u_port1.u_clock_switch.release_b_stage1 = 1'b0;
      force dut.u_port1.u_clock_switch.release_b_stage2 = 1'b0;
      force dut.u_port1.u_clock_switch.enable_a = 1'b0;
      force dut.u_port1.u_clock_switch.live_a = 1'b0;
      force dut.u_port1.u_clock_switch.u_sync_a.stage1 = 2'b10;
      force dut.u_port1.u_clock_switch.u_sync_a.stage2 = 2'b10;
      force dut.u_port2.u_clock_switch.live_b = 1'b1;
      force dut.u_port2.u_clock_switch.release_b = 1'b0;
      force dut.u_port2.u_clock_switch.release_b_stage1 = 1'b0;
      force dut.u_port2.u_clock_switch.release_b_stage2 = 1'b0;
      force dut.u_port2.u_clock_switch.enable_a = 1'b0;
      force dut.u_port2.u_clock_switch.live_a = 1'b0;
      force dut.u_port2.u_clock_switch.u_sync_a.stage1 = 2'b10;
      force dut.u_port2.u_clock_switch.u_sync_a.stage2 = 2'b10;
      force dut.u_port3.u_clock_switch.live_b = 1'b1;
      force dut.u_port3.u_clock_switch.release_b = 1'b0;
      force dut.u_port3.u_clock_switch.release_b_stage1 = 1'b0;
      force dut.u_port3.u_clock_switch.release_b_stage2 = 1'b0;
      force dut.u_port3.u_clock_switch.enable_a = 1'b0;
      force dut.u_port3.u_clock_switch.live_a = 1'b0;
      force dut.u_port3.u_clock_switch.u_sync_a.stage1 = 2'b10;
      force dut.u_port3.u_clock_switch.u_sync_a.stage2 = 2'b10;
    end

    // A random start can hold a release flop of the switch, or the clear in
    // front of it, at 1 with no edge for it to act on. The simulator then
    // never clears the enable and live flops behind it, which the hardware
    // does from power-up on, and with lane_clk_b stopped such a branch would
    // stay open for good. Those sets are applied here.
    #0.01;
    if (dut.u_port0.u_clock_switch.clear_a === 1'b1) begin
      force dut.u_port0.u_clock_switch.release_a_stage1 = 1'b1;
      force dut.u_port0.u_clock_switch.release_a_stage2 = 1'b1;
    end
    if (dut.u_port0.u_clock_switch.release_a_stage2 === 1'b1) begin
      force dut.u_port0.u_clock_switch.enable_a = 1'b0;
      force dut.u_port0.u_clock_switch.live_a = 1'b0;
    end
    if (dut.u_port0.u_clock_switch.clear_b === 1'b1) begin
      force dut.u_port0.u_clock_switch.release_b_stage1 = 1'b1;
      force dut.u_port0.u_clock_switch.release_b_stage2 = 1'b1;
    end
    if (dut.u_port0.u_clock_switch.release_b_stage2 === 1'b1) begin
      force dut.u_port0.u_clock_switch.enable_b = 1'b0;
      force dut.u_port0.u_clock_switch.live_b = 1'b0;
    end
    if (dut.u_port1.u_clock_switch.clear_a === 1'b1) begin
      force dut.u_port1.u_clock_switch.release_a_stage1 = 1'b1;
      force dut.u_port1.u_clock_switch.release_a_stage2 = 1'b1;
    end
    if (dut.u_port1.u_clock_switch.release_a_stage2 === 1'b1) begin
      force dut.u_port1.u_clock_switch.enable_a = 1'b0;
      force dut.u_port1.u_clock_switch.live_a = 1'b0;
    end
    if (dut.u_port1.u_clock_switch.clear_b === 1'b1) begin
      force dut.u_port1.u_clock_switch.release_b_stage1 = 1'b1;
      force dut.u_port1.u_clock_switch.release_b_stage2 = 1'b1;
    end
    if (dut.u_port1.u_clock_switch.release_b_stage2 === 1'b1) begin
      force dut.u_port1.u_clock_switch.enable_b = 1'b0;
      force dut.u_port1.u_clock_switch.live_b = 1'b0;
    end
    if (dut.u_port2.u_clock_switch.clear_a === 1'b1) begin
      force dut.u_port2.u_clock_switch.release_a_stage1 = 1'b1;
      force dut.u_port2.u_clock_switch.release_a_stage2 = 1'b1;
    end
    if (dut.u_port2.u_clock_switch.release_a_stage2 === 1'b1) begin
      force dut.u_port2.u_clock_switch.enable_a = 1'b0;
      force dut.u_port2.u_clock_switch.live_a = 1'b0;
    end
    if (dut.u_port2.u_clock_switch.clear_b === 1'b1) begin
      force dut.u_port2.u_clock_switch.release_b_stage1 = 1'b1;
      force dut.u_port2.u_clock_switch.release_b_stage2 = 1'b1;
    end
    if (dut.u_port2.u_clock_switch.release_b_stage2 === 1'b1) begin
      force dut.u_port2.u_clock_switch.enable_b = 1'b0;
      force dut.u_port2.u_clock_switch.live_b = 1'b0;
    end
    if (dut.u_port3.u_clock_switch.clear_a === 1'b1) begin
      force dut.u_port3.u_clock_switch.release_a_stage1 = 1'b1;
      force dut.u_port3.u_clock_switch.release_a_stage2 = 1'b1;
    end
    if (dut.u_port3.u_clock_switch.release_a_stage2 === 1'b1) begin
      force dut.u_port3.u_clock_switch.enable_a = 1'b0;
      force dut.u_port3.u_clock_switch.live_a = 1'b0;
    end
    if (dut.u_port3.u_clock_switch.clear_b === 1'b1) begin
      force dut.u_port3.u_clock_switch.release_b_stage1 = 1'b1;
      force dut.u_port3.u_clock_switch.release_b_stage2 = 1'b1;
    end
    if (dut.u_port3.u_clock_switch.release_b_stage2 === 1'b1) begin
      force dut.u_port3.u_clock_switch.enable_b = 1'b0;
      force dut.u_port3.u_clock_switch.live_b = 1'b0;
    end

    #0.04;
    release dut.u_port0.u_registers.clear_done;
    release dut.u_port0.u_rx_link.link_up;
    release dut.u_port0.u_clock_switch.release_a;
    release dut.u_port0.u_clock_switch.release_b;
    release dut.u_port0.u_clock_switch.release_a_stage1;
    release dut.u_port0.u_clock_switch.release_a_stage2;
    release dut.u_port0.u_clock_switch.release_b_stage1;
    release dut.u_port0.u_clock_switch.release_b_stage2;
    release dut.u_port0.u_clock_switch.enable_a;
    release dut.u_port0.u_clock_switch.enable_b;
    release dut.u_port0.u_clock_switch.live_a;
    release dut.u_port0.u_clock_switch.live_b;
    release dut.u_port0.u_clock_switch.u_sync_a.stage1;
    release dut.u_port0.u_clock_switch.u_sync_a.stage2;
    release dut.u_port1.u_registers.clear_done;
    release dut.u_port1.u_rx_link.link_up;
    release dut.u_port1.u_clock_switch.release_a;
    release dut.u_port1.u_clock_switch.release_b;
    release dut.u_port1.u_clock_switch.release_a_stage1;
    release dut.u_port1.u_clock_switch.release_a_stage2;
    release dut.u_port1.u_clock_switch.release_b_stage1;
    release dut.u_port1.u_clock_switch.release_b_stage2;
    release dut.u_port1.u_clock_switch.enable_a;
    release dut.u_port1.u_clock_switch.enable_b;
    release dut.u_port1.u_clock_switch.live_a;
    release dut.u_port1.u_clock_switch.live_b;
    release dut.u_port1.u_clock_switch.u_sync_a.stage1;
    release dut.u_port1.u_clock_switch.u_sync_a.stage2;
    release dut.u_port2.u_registers.clear_done;
    release dut.u_port2.u_rx_link.link_up;
    release dut.u_port2.u_clock_switch.release_a;
    release dut.u_port2.u_clock_switch.release_b;
    release dut.u_port2.u_clock_switch.release_a_stage1;
    release dut.u_port2.u_clock_switch.release_a_stage2;
    release dut.u_port2.u_clock_switch.release_b_stage1;
    release dut.u_port2.u_clock_switch.release_b_stage2;
    release dut.u_port2.u_clock_switch.enable_a;
    release dut.u_port2.u_clock_switch.enable_b;
    release dut.u_port2.u_clock_switch.live_a;
    release dut.u_port2.u_clock_switch.live_b;
    release dut.u_port2.u_clock_switch.u_sync_a.stage1;
    release dut.u_port2.u_clock_switch.u_sync_a.stage2;
    release dut.u_port3.u_registers.clear_done;
    release dut.u_port3.u_rx_link.link_up;
    release dut.u_port3.u_clock_switch.release_a;
    release dut.u_port3.u_clock_switch.release_b;
    release dut.u_port3.u_clock_switch.release_a_stage1;
    release dut.u_port3.u_clock_switch.release_a_stage2;
    release dut.u_port3.u_clock_switch.release_b_stage1;
    release dut.u_port3.u_clock_switch.release_b_stage2;
    release dut.u_port3.u_clock_switch.enable_a;
    release dut.u_port3.u_clock_switch.enable_b;
    release dut.u_port3.u_clock_switch.live_a;
    release dut.u_port3.u_clock_switch.live_b;
    release dut.u_port3.u_clock_switch.u_sync_a.stage1;
    release dut.u_port3.u_clock_switch.u_sync_a.stage2;

    #0.01;
    if ({dut.u_port0.u_registers.clear_done, dut.u_port1.u_registers.clear_done,
         dut.u_port2.u_registers.clear_done, dut.u_port3.u_registers.clear_done,
         dut.u_port0.u_rx_link.link_up, dut.u_port1.u_rx_link.link_up,
         dut.u_port2.u_rx_link.link_up, dut.u_port3.u_rx_link.link_up} !== 8'hFF)
      fail("power-up state of clear_done and link_up was not taken");
  end

  // First lane_clk edge of each port
  realtime lane_start [4] = '{-1.0, -1.0, -1.0, -1.0};

  always @(posedge dut.u_port0.lane_clk)
    if (lane_start[0] < 0.0)
      lane_start[0] = $realtime;

  always @(posedge dut.u_port1.lane_clk)
    if (lane_start[1] < 0.0)
      lane_start[1] = $realtime;

  always @(posedge dut.u_port2.lane_clk)
    if (lane_start[2] < 0.0)
      lane_start[2] = $realtime;

  always @(posedge dut.u_port3.lane_clk)
    if (lane_start[3] < 0.0)
      lane_start[3] = $realtime;

  // NoC agents and lane channels

  for (genvar p = 0; p < 4; p++) begin : side
    ncb_noc_agent #(.PORT(p)) agent (
      .noc_clk   (noc_clk),
      .noc_rst_n (noc_rst_n),
      .in_valid  (noc_in_valid[p]),
      .in_data   (noc_in_data[p]),
      .in_vc     (noc_in_vc[p]),
      .in_last   (noc_in_last[p]),
      .in_credit (noc_in_credit[p]),
      .out_valid (noc_out_valid[p]),
      .out_data  (noc_out_data[p]),
      .out_vc    (noc_out_vc[p]),
      .out_last  (noc_out_last[p]),
      .out_credit(noc_out_credit[p])
    );

    ncb_lane_channel #(.SOURCE(p)) channel (
      .clk_a       (lane_clocks[p / 2].clk_a),
      .clk_b       (lane_clk_b),
      .source_rst_n(lane_rst_n[p]),
      .tx_data     (lane_tx_data[p]),
      .rx_data     (lane_rx_data[p ^ 1])
    );
  end

  // Ring

  logic [15:0] ring_words [$];
  bit ring_have_header = 1'b0;
  logic [15:0] ring_header = '0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_have_header = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (!ring_have_header) begin
        ring_header = ring_out_data;
        ring_have_header = 1'b1;
      end else begin
        ring_words.push_back(ring_header);
        ring_words.push_back(ring_out_data);
        ring_have_header = 1'b0;
      end
    end
  end

  // hops 0 is the top's node and hops N+1 port N. Framing starts afresh on
  // every read, because a word left in the ring at power-up can still come
  // out in the edges just after a short ring reset.
  task automatic ring_read(input int hops, input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    ring_words.delete();
    ring_have_header = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 3'(hops), 3'b000, address};
    @(negedge ring_clk);
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    for (int k = 0; k < 64 && ring_words.size() < 2; k++)
      @(negedge ring_clk);
    value = 'x;
    if (ring_words.size() < 2) begin
      fail($sformatf("ring read of node %0d address %02h got no response", hops, address));
      return;
    end
    header = ring_words.pop_front();
    value = ring_words.pop_front();
    if (header !== {2'd2, 3'd0, 3'b000, address})
      fail($sformatf("ring response header %04h to node %0d address %02h", header, hops, address));
  endtask

  // Counters

  task automatic read_counters(input int port, output logic [15:0] counts [3]);
    ring_read(port + 1, REG_CRC_ERRORS, counts[0]);
    ring_read(port + 1, REG_REPLAYS, counts[1]);
    ring_read(port + 1, REG_RETRAINS, counts[2]);
    $display("%0.1f ns: p%0d CRC_ERRORS %0d REPLAYS %0d RETRAINS %0d", $realtime, port, counts[0], counts[1],
             counts[2]);
  endtask

  // Each port's counters against the expected CRC_ERRORS, REPLAYS and
  // RETRAINS. A negative value is not checked.
  task automatic expect_counters(input int expected [4][3], input string when);
    logic [15:0] counts [3];
    string names [3] = '{"CRC_ERRORS", "REPLAYS", "RETRAINS"};
    for (int p = 0; p < 4; p++) begin
      read_counters(p, counts);
      for (int i = 0; i < 3; i++)
        if (expected[p][i] >= 0 && counts[i] !== 16'(expected[p][i]))
          fail($sformatf("p%0d %s reads %0d %s, expected %0d", p, names[i], counts[i], when, expected[p][i]));
    end
  endtask

  task automatic expect_zero_counters(input string when);
    int expected [4][3];
    expected = '{default: 0};
    expect_counters(expected, when);
  endtask

  // Common steps

  // A random start can still run lane_clk early in some ports, since the
  // ring side's stopped-source detector starts from random counts too. Such
  // a port is checked all the same, but at least one must show the case.
  task automatic power_up();
    fork
      begin
        #(RING_ASSERT_NS);
        ring_rst_n = 1'b0;
        #(ring_release_ns - RING_ASSERT_NS);
        ring_rst_n = 1'b1;
        $display("%0.3f ns: ring reset released", $realtime);
      end
      begin
        #(ring_release_ns + noc_follow_ns);
        noc_rst_n = 1'b1;
      end
    join_none
    for (int p = 0; p < 4; p++)
      fork
        automatic int port = p;
        begin
          #(ring_release_ns + lane_follow_ns[port]);
          lane_rst_n[port] = 1'b1;
        end
      join_none
    wait (noc_rst_n && lane_rst_n[0] && lane_rst_n[1] && lane_rst_n[2] && lane_rst_n[3]);
    for (int p = 0; p < 4; p++)
      if (lane_start[p] >= ring_release_ns + STOPPED_RELEASE_NS)
        stopped_ports++;
    $display("%0.3f ns: resets released, first lane_clk edges at %0.3f %0.3f %0.3f %0.3f ns, stopped until the release in %0d ports",
             $realtime, lane_start[0], lane_start[1], lane_start[2], lane_start[3], stopped_ports);
    if (stopped_ports == 0 && !$test$plusargs("switch_free"))
      fail("no port kept lane_clk stopped until the stopped-source release");
  endtask

  // STATUS of every port must reach the up value
  task automatic wait_status_up(input real timeout, input string when);
    realtime limit;
    logic [15:0] value [4];
    bit all_up;
    limit = $realtime + timeout;
    all_up = 1'b0;
    while (!all_up && $realtime < limit) begin
      all_up = 1'b1;
      for (int p = 0; p < 4; p++) begin
        ring_read(p + 1, REG_STATUS, value[p]);
        if (value[p] !== STATUS_UP)
          all_up = 1'b0;
      end
    end
    if (!all_up)
      fail($sformatf("STATUS of ports 0 to 3 reads %04h %04h %04h %04h %s, expected %04h", value[0], value[1],
                     value[2], value[3], when, STATUS_UP));
    else
      $display("%0.1f ns: STATUS %04h on every port %s", $realtime, STATUS_UP, when);
  endtask

  task automatic run_traffic(input real length);
    for (int p = 0; p < 4; p++)
      traffic_enable[p] = 1'b1;
    #(length);
  endtask

  task automatic drain(input real timeout);
    realtime limit;
    longint left;
    for (int p = 0; p < 4; p++)
      traffic_enable[p] = 1'b0;
    limit = $realtime + timeout;
    left = 1;
    while (left > 0 && $realtime < limit) begin
      #20.0;
      left = 0;
      for (int p = 0; p < 4; p++)
        left += streams[p].total_pending();
    end
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < 8; v++)
        if (streams[p].pending[v].size() > 0)
          fail($sformatf("%s: %0d flits of vc%0d never came out, first %s", streams[p].name,
                         streams[p].pending[v].size(), v, flit_text(streams[p].pending[v][0])));
  endtask

  function automatic longint total_checked();
    longint total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += streams[p].checked;
    return total;
  endfunction

  function automatic longint total_trainings();
    return trainings[0] + trainings[1] + trainings[2] + trainings[3];
  endfunction

  task automatic conclude();
    $display("SUMMARY test=%s ring_release_ns=%0.3f stopped_ports=%0d flits_checked=%0d trainings=%0d", test_name,
             ring_release_ns, stopped_ports, total_checked(), total_trainings());
    if (total_checked() == 0)
      fail("no flit was checked");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  // Runs

  // Counters at 0 after link-up and after a stretch of traffic without a
  // link drop
  task automatic test_counters();
    power_up();
    wait_status_up(4000.0, "after power-up");
    expect_zero_counters("after link-up");
    run_traffic(TRAFFIC_NS);
    drain(2000.0);
    if (total_trainings() != 0)
      fail($sformatf("links dropped %0d times during the run", total_trainings()));
    wait_status_up(200.0, "at the end");
    expect_zero_counters("at the end");
    conclude();
  endtask

  // A lane reset of one up link. Its port enters a training from the up
  // state and counts one retrain, and so does the far end, which drops on the
  // cut lanes or the first marker. The other pair counts nothing.
  task automatic test_retrain();
    int port;
    real length;
    int expected [4][3];
    power_up();
    wait_status_up(4000.0, "after power-up");
    expect_zero_counters("after link-up");
    run_traffic(300.0);

    port = random_below(4);
    length = LANE_RESET_MIN_NS + PHASE_GRID_NS * random_below(int'((LANE_RESET_MAX_NS - LANE_RESET_MIN_NS)
                                                                   / PHASE_GRID_NS) + 1);
    disturb(port, $realtime + length + 1500.0);
    disturb(port ^ 1, $realtime + length + 1500.0);
    allow_cut(port, length + 40.0);
    lane_rst_n[port] = 1'b0;
    #(length);
    lane_rst_n[port] = 1'b1;
    $display("%0.1f ns: lane reset of p%0d for %0.2f ns released", $realtime, port, length);
    #100.0;
    wait_status_up(3000.0, $sformatf("after the lane reset of p%0d", port));
    drain(2000.0);

    expected = '{default: 0};
    for (int p = 0; p < 4; p++)
      if (p / 2 == port / 2) begin
        expected[p][0] = -1;
        expected[p][1] = -1;
        expected[p][2] = 1;
      end
    expect_counters(expected, $sformatf("after the lane reset of p%0d", port));
    conclude();
  endtask

  // Run selection

  initial begin
    int seed;
    seed = 1;
    reset_bench_state();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", noc_period))
      noc_period_ns = noc_period;
    seed_random(seed * 7919 + test_name.len());
    noc_phase = PHASE_GRID_NS * random_below(4);
    ring_phase = PHASE_GRID_NS * random_below(20);
    for (int pair = 0; pair < 2; pair++)
      lane_phase_a[pair] = PHASE_GRID_NS * random_below(8);
    ring_release_ns = RING_RELEASE_MIN_NS + 0.001 * random_below(int'((RING_RELEASE_MAX_NS - RING_RELEASE_MIN_NS)
                                                                      * 1000.0) + 1);
    void'($value$plusargs("ring_release_ns=%f", ring_release_ns));
    noc_follow_ns = FOLLOW_MIN_NS + 0.001 * random_below(int'((FOLLOW_MAX_NS - FOLLOW_MIN_NS) * 1000.0) + 1);
    for (int p = 0; p < 4; p++)
      lane_follow_ns[p] = FOLLOW_MIN_NS + 0.001 * random_below(int'((FOLLOW_MAX_NS - FOLLOW_MIN_NS) * 1000.0) + 1);
    for (int p = 0; p < 4; p++)
      offer_percent[p] = 40;
    $display("ncb_power_up_tb: test %s seed %0d noc_clk %0.3f ns ring reset released at %0.3f ns", test_name, seed,
             noc_period, ring_release_ns);
    case (test_name)
      "counters": test_counters();
      "retrain": test_retrain();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL: unknown test");
        $finish;
      end
    endcase
  end

  // Watchdog
  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #100.0;
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
