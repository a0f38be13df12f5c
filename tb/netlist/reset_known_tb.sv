// Control outputs of ncb_top known after reset, from an unknown start in four states
`timescale 1ns/1ps

module reset_known_tb;

  localparam real NOC_PERIOD_NS = 1.0;
  localparam real LANE_A_PERIOD_NS = 2.0;
  localparam real LANE_B_PERIOD_NS = 4.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int REPORTS_PER_OUTPUT = 3;

  // power-up limits
  localparam real NOC_MIN_RESET_NS = 12.0;
  localparam real LANE_MIN_RESET_NS = 12.0;
  localparam real RING_MIN_RESET_NS = 15.0;
  localparam real LANE_CLOCK_START_NS = 40.0;

  // shift mode
  localparam int MAX_CHAIN_FLOPS = 2000;
  localparam int SCAN_PREAMBLE = 2;
  localparam int SCAN_SAMPLES = 32;

  // Every reset pin is low from the start, which is where ring_rst_n falls.
  // The lane and NoC resets are held to the power-up limit, the 40 ns that
  // lane_clk may take to start and then their own minimum, because the NoC
  // reset handshake needs the lane side to answer. The ring reset is held
  // past its minimum, so that ring_out_valid is also seen in reset.
  real ring_release_ns = 40.0;
  real noc_release_ns = LANE_CLOCK_START_NS + NOC_MIN_RESET_NS;
  real lane_release_ns [4] = '{4{LANE_CLOCK_START_NS + LANE_MIN_RESET_NS}};
  real end_ns = 600.0;

  // clocks
  logic       noc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] lane_clk_a = '0;
  logic [3:0] lane_clk_b = '0;

  // Each port's quad has its own phase.
  localparam real LANE_A_PHASE_NS [4] = '{0.13, 0.37, 0.61, 0.89};
  localparam real LANE_B_PHASE_NS [4] = '{0.29, 1.07, 2.41, 3.53};

  initial forever #(NOC_PERIOD_NS / 2) noc_clk = ~noc_clk;
  initial #0.7 forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  for (genvar port = 0; port < 4; port++) begin : g_lane_clocks
    initial #(LANE_A_PHASE_NS[port]) forever #(LANE_A_PERIOD_NS / 2) lane_clk_a[port] = ~lane_clk_a[port];
    initial #(LANE_B_PHASE_NS[port]) forever #(LANE_B_PERIOD_NS / 2) lane_clk_b[port] = ~lane_clk_b[port];
  end

  // resets, low from the start
  logic       noc_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  // functional mode up to end_ns, then shift
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [43:0] scan_in = '0;

  // outputs under test
  logic [3:0][7:0]   noc_in_credit;
  logic [3:0]        noc_out_valid;
  logic [3:0][255:0] lane_tx_data;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;

  // scan_out is a test output and is defined only in shift mode. Several
  // chains end on flops that no reset clears, so in functional mode it can
  // stay unknown. It is checked after the functional run, in shift.
  logic [43:0]       scan_out;

  // not checked: data and tags that noc_out_valid qualifies
  logic [3:0][127:0] noc_out_data;
  logic [3:0][2:0]   noc_out_vc;
  logic [3:0]        noc_out_last;

  ncb_top dut (
    .noc_clk(noc_clk), .noc_rst_n(noc_rst_n),
    .p0_noc_in_valid(1'b0), .p0_noc_in_data('0), .p0_noc_in_vc('0), .p0_noc_in_last(1'b0),
    .p0_noc_in_credit(noc_in_credit[0]), .p0_noc_out_valid(noc_out_valid[0]),
    .p0_noc_out_data(noc_out_data[0]), .p0_noc_out_vc(noc_out_vc[0]), .p0_noc_out_last(noc_out_last[0]),
    .p0_noc_out_credit('0), .p0_lane_clk_a(lane_clk_a[0]), .p0_lane_clk_b(lane_clk_b[0]),
    .p0_lane_rst_n(lane_rst_n[0]), .p0_lane_rx_data('0), .p0_lane_tx_data(lane_tx_data[0]),
    .p1_noc_in_valid(1'b0), .p1_noc_in_data('0), .p1_noc_in_vc('0), .p1_noc_in_last(1'b0),
    .p1_noc_in_credit(noc_in_credit[1]), .p1_noc_out_valid(noc_out_valid[1]),
    .p1_noc_out_data(noc_out_data[1]), .p1_noc_out_vc(noc_out_vc[1]), .p1_noc_out_last(noc_out_last[1]),
    .p1_noc_out_credit('0), .p1_lane_clk_a(lane_clk_a[1]), .p1_lane_clk_b(lane_clk_b[1]),
    .p1_lane_rst_n(lane_rst_n[1]), .p1_lane_rx_data('0), .p1_lane_tx_data(lane_tx_data[1]),
    .p2_noc_in_valid(1'b0), .p2_noc_in_data('0), .p2_noc_in_vc('0), .p2_noc_in_last(1'b0),
    .p2_noc_in_credit(noc_in_credit[2]), .p2_noc_out_valid(noc_out_valid[2]),
    .p2_noc_out_data(noc_out_data[2]), .p2_noc_out_vc(noc_out_vc[2]), .p2_noc_out_last(noc_out_last[2]),
    .p2_noc_out_credit('0), .p2_lane_clk_a(lane_clk_a[2]), .p2_lane_clk_b(lane_clk_b[2]),
    .p2_lane_rst_n(lane_rst_n[2]), .p2_lane_rx_data('0), .p2_lane_tx_data(lane_tx_data[2]),
    .p3_noc_in_valid(1'b0), .p3_noc_in_data('0), .p3_noc_in_vc('0), .p3_noc_in_last(1'b0),
    .p3_noc_in_credit(noc_in_credit[3]), .p3_noc_out_valid(noc_out_valid[3]),
    .p3_noc_out_data(noc_out_data[3]), .p3_noc_out_vc(noc_out_vc[3]), .p3_noc_out_last(noc_out_last[3]),
    .p3_noc_out_credit('0), .p3_lane_clk_a(lane_clk_a[3]), .p3_lane_clk_b(lane_clk_b[3]),
    .p3_lane_rst_n(lane_rst_n[3]), .p3_lane_rx_data('0), .p3_lane_tx_data(lane_tx_data[3]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(1'b0), .ring_in_data('0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // release times
  initial begin
    void'($value$plusargs("ring_release_ns=%f", ring_release_ns));
    void'($value$plusargs("noc_release_ns=%f", noc_release_ns));
    if ($value$plusargs("lane_release_ns=%f", lane_release_ns[0])) begin
      for (int port = 1; port < 4; port++) begin
        lane_release_ns[port] = lane_release_ns[0];
      end
    end
    void'($value$plusargs("end_ns=%f", end_ns));
  end

  initial begin
    #0.01;
    fork
      #(ring_release_ns - 0.01) ring_rst_n = 1'b1;
      #(noc_release_ns - 0.01) noc_rst_n = 1'b1;
      #(lane_release_ns[0] - 0.01) lane_rst_n[0] = 1'b1;
      #(lane_release_ns[1] - 0.01) lane_rst_n[1] = 1'b1;
      #(lane_release_ns[2] - 0.01) lane_rst_n[2] = 1'b1;
      #(lane_release_ns[3] - 0.01) lane_rst_n[3] = 1'b1;
    join_none
  end

  // checks
  int checked_samples;
  int failures;
  int reported [string];
  realtime first_checked [string];
  int samples [string];
  int wrong [string];

  function automatic void fail(string name, string problem, logic [255:0] value, int bits);
    failures++;
    wrong[name]++;
    if (!reported.exists(name)) begin
      reported[name] = 0;
    end
    if (reported[name] < REPORTS_PER_OUTPUT) begin
      reported[name]++;
      $error("%s %s at %.2f ns: %0d'h%0h", name, problem, $realtime, bits, value);
    end
  endfunction

  // One sample at the falling edge of the output's clock. Before the
  // release, the output must also hold its reset value of 0.
  function automatic void check(string name, logic [255:0] value, int bits, bit in_reset);
    logic [255:0] mask;
    mask = (bits == 256) ? '1 : ((256'd1 << bits) - 1);
    checked_samples++;
    if (!samples.exists(name)) begin
      samples[name] = 0;
      wrong[name] = 0;
      first_checked[name] = $realtime;
    end
    samples[name]++;
    if (^(value & mask) === 1'bx) begin
      fail(name, "unknown", value, bits);
    end else if (in_reset && (value & mask) != '0) begin
      fail(name, "not at its reset value 0", value, bits);
    end
  endfunction

  // The NoC and ring outputs reach their reset state by the fourth rising
  // edge of their clock after the reset pin falls, which is the start here.
  int noc_edges = 0;
  int ring_edges = 0;
  always @(posedge noc_clk) noc_edges++;
  always @(posedge ring_clk) ring_edges++;

  always @(negedge noc_clk) begin
    if (noc_edges >= 4 && !test_mode) begin
      for (int port = 0; port < 4; port++) begin
        check($sformatf("p%0d_noc_in_credit", port), 256'(noc_in_credit[port]), 8, !noc_rst_n);
        check($sformatf("p%0d_noc_out_valid", port), 256'(noc_out_valid[port]), 1, !noc_rst_n);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 4 && !test_mode) begin
      check("ring_out_valid", 256'(ring_out_valid), 1, !ring_rst_n);
      check("ring_out_data", 256'(ring_out_data), 16, 1'b0);
    end
  end

  // The lane clock is lane_clk_a after a ring reset, and it may start as
  // late as 40 ns after ring_rst_n falls. lane_tx_data is checked from the
  // fourth rising edge after that.
  int lane_edges [4] = '{0, 0, 0, 0};

  for (genvar port = 0; port < 4; port++) begin : g_lane_checks
    always @(posedge lane_clk_a[port]) begin
      if ($realtime >= LANE_CLOCK_START_NS) begin
        lane_edges[port]++;
      end
    end

    always @(negedge lane_clk_a[port]) begin
      if (lane_edges[port] >= 4 && !test_mode) begin
        check($sformatf("p%0d_lane_tx_data", port), lane_tx_data[port], 256, !lane_rst_n[port]);
      end
    end
  end

  initial begin
    #0.02;
    $display("reset release: ring %.1f ns, noc %.1f ns, lanes %.1f %.1f %.1f %.1f ns",
             ring_release_ns, noc_release_ns, lane_release_ns[0], lane_release_ns[1],
             lane_release_ns[2], lane_release_ns[3]);

    // A release time given on the command line may break the power-up
    // rules. That is only noted, and the outputs decide the result.
    if (ring_release_ns < RING_MIN_RESET_NS) begin
      $display("note: ring_rst_n released at %.1f ns, before its minimum of %.1f ns", ring_release_ns,
               RING_MIN_RESET_NS);
    end
    if (noc_release_ns < LANE_CLOCK_START_NS + NOC_MIN_RESET_NS) begin
      $display("note: noc_rst_n released at %.1f ns, before the power-up limit of %.1f ns",
               noc_release_ns, LANE_CLOCK_START_NS + NOC_MIN_RESET_NS);
    end
    for (int port = 0; port < 4; port++) begin
      if (lane_release_ns[port] < LANE_CLOCK_START_NS + LANE_MIN_RESET_NS) begin
        $display("note: p%0d_lane_rst_n released at %.1f ns, before the power-up limit of %.1f ns",
                 port, lane_release_ns[port], LANE_CLOCK_START_NS + LANE_MIN_RESET_NS);
      end
    end

    #(end_ns - 0.02);

    // shift mode
    // After the preamble and a flush with 0 that is longer than any chain,
    // every chain holds known values.
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int pulse = 0; pulse < SCAN_PREAMBLE + MAX_CHAIN_FLOPS + SCAN_SAMPLES; pulse++) begin
      if (pulse >= SCAN_PREAMBLE + MAX_CHAIN_FLOPS) begin
        check("scan_out", 256'(scan_out), 44, 1'b0);
      end
      #(SCAN_PERIOD_NS / 4) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2) scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 4);
    end

    foreach (samples[name]) begin
      $display("%s checked from %.2f ns: %0d samples, %0d failed", name, first_checked[name],
               samples[name], wrong[name]);
    end
    if (samples.num() != 15) begin
      failures++;
      $error("%0d outputs checked, expected 15", samples.num());
    end
    if (failures == 0) begin
      $display("RESET KNOWN PASS: %0d samples of %0d outputs, functional up to %.1f ns, then shift",
               checked_samples, samples.num(), end_ns);
    end else begin
      $display("RESET KNOWN FAIL: %0d of %0d samples", failures, checked_samples);
    end
    $finish;
  end

endmodule
