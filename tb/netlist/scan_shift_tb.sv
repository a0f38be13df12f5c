// Scan shift through every chain of one level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // LEVEL_TOP, CHAINS and CHAIN_LENGTH, which netlist.mk makes from the
  // stitch reports
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int TAIL = 32;

  // shift mode
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional clocks held low, every other input at 0
  if (LEVEL_TOP) begin : g_top
    ncb_top dut (
      .noc_clk(1'b0), .noc_rst_n(1'b1),
      .p0_noc_in_valid(1'b0), .p0_noc_in_data('0), .p0_noc_in_vc('0), .p0_noc_in_last(1'b0),
      .p0_noc_in_credit(), .p0_noc_out_valid(), .p0_noc_out_data(), .p0_noc_out_vc(), .p0_noc_out_last(),
      .p0_noc_out_credit('0), .p0_lane_clk_a(1'b0), .p0_lane_clk_b(1'b0), .p0_lane_rst_n(1'b1),
      .p0_lane_rx_data('0), .p0_lane_tx_data(),
      .p1_noc_in_valid(1'b0), .p1_noc_in_data('0), .p1_noc_in_vc('0), .p1_noc_in_last(1'b0),
      .p1_noc_in_credit(), .p1_noc_out_valid(), .p1_noc_out_data(), .p1_noc_out_vc(), .p1_noc_out_last(),
      .p1_noc_out_credit('0), .p1_lane_clk_a(1'b0), .p1_lane_clk_b(1'b0), .p1_lane_rst_n(1'b1),
      .p1_lane_rx_data('0), .p1_lane_tx_data(),
      .p2_noc_in_valid(1'b0), .p2_noc_in_data('0), .p2_noc_in_vc('0), .p2_noc_in_last(1'b0),
      .p2_noc_in_credit(), .p2_noc_out_valid(), .p2_noc_out_data(), .p2_noc_out_vc(), .p2_noc_out_last(),
      .p2_noc_out_credit('0), .p2_lane_clk_a(1'b0), .p2_lane_clk_b(1'b0), .p2_lane_rst_n(1'b1),
      .p2_lane_rx_data('0), .p2_lane_tx_data(),
      .p3_noc_in_valid(1'b0), .p3_noc_in_data('0), .p3_noc_in_vc('0), .p3_noc_in_last(1'b0),
      .p3_noc_in_credit(), .p3_noc_out_valid(), .p3_noc_out_data(), .p3_noc_out_vc(), .p3_noc_out_last(),
      .p3_noc_out_credit('0), .p3_lane_clk_a(1'b0), .p3_lane_clk_b(1'b0), .p3_lane_rst_n(1'b1),
      .p3_lane_rx_data('0), .p3_lane_tx_data(),
      .ring_clk(1'b0), .ring_rst_n(1'b1), .ring_in_valid(1'b0), .ring_in_data('0),
      .ring_out_valid(), .ring_out_data(),
      .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_in), .scan_out(scan_out)
    );
  end else begin : g_port
    // The top's test muxes put scan_clk on the partition's noc_clk and
    // ring_clk, while the lane clocks pass the partition's own test muxes.
    ncb_port dut (
      .lane_clk_a(1'b0), .lane_clk_b(1'b0), .lane_rst_n(1'b1),
      .lane_rx_data('0), .lane_tx_data(),
      .noc_clk(scan_clk), .noc_rst_n(1'b1), .ring_clk(scan_clk), .ring_rst_n(1'b1),
      .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(), .ring_out_data(),
      .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_in), .scan_out(scan_out),
      .port_rst(), .link_up(),
      .rx_valid(), .rx_ready(1'b0), .rx_restart(), .rx_count(), .rx_data(), .rx_vc(),
      .rx_last(), .rx_ack(), .rx_credit(), .rx_epoch(),
      .replay_epoch(), .replay_seq(), .replay_restart(),
      .tx_valid(1'b0), .tx_ready(), .tx_count('0), .tx_data('0), .tx_vc('0), .tx_last('0),
      .tx_seq('0), .tx_epoch('0),
      .deq_valid(1'b0), .deq_vc('0)
    );
  end

  // Each chain gets its own 16-bit LFSR sequence, so that a chain that is
  // one flop short or long, or joined to a neighbor, shows up as a mismatch.
  logic [15:0] lfsr [CHAINS];
  logic        shifted_in  [CHAINS][$];
  logic        shifted_out [CHAINS][$];

  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (bit_out ? 16'hB400 : 16'h0000);
    return bit_out;
  endfunction

  // Source, length and polarity that explain a chain's output, for the
  // failure message
  function automatic string measure(int chain);
    int total;
    total = shifted_out[chain].size() - 1;
    for (int source = 0; source < CHAINS; source++) begin
      if (shifted_in[source].size() == 0) begin
        continue;
      end
      for (int delay = 1; delay < total - TAIL; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          bit match;
          match = 1'b1;
          for (int n = delay; n <= total && match; n++) begin
            if (shifted_out[chain][n] !== (shifted_in[source][n - delay] ^ invert[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            return $sformatf("output matches scan_in[%0d] through %0d flops, %s", source, delay,
                             invert ? "inverting" : "not inverting");
          end
        end
      end
    end
    return "output matches no chain";
  endfunction

  int longest;
  int total_edges;
  int failed;
  int preamble;

  task automatic pulse();
    #(PERIOD_NS / 4) scan_clk = 1'b1;
    #(PERIOD_NS / 2) scan_clk = 1'b0;
    #(PERIOD_NS / 4);
  endtask

  initial begin
    // In test mode the clock switch keeps each lane branch closed until its
    // release stages have taken the 0, which takes two scan_clk edges, so a
    // lane chain can miss the first two pulses. They are given first and
    // not counted. +preamble=N sets their number. Note that at zero delay
    // the second pulse already reaches the lane chains, so a preamble of
    // one passes here as well and only a missing preamble fails.
    if (!$value$plusargs("preamble=%d", preamble)) begin
      preamble = 2;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 40503);
      if (lfsr[chain] == 16'h0) begin
        lfsr[chain] = 16'h1;
      end
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // The whole content of the longest chain is unloaded, plus a tail.
    total_edges = 2 * longest + TAIL;
    $display("scan shift: %0d chains, longest %0d flops, %0d preamble pulses, %0d shift cycles",
             CHAINS, longest, preamble, total_edges);

    #(PERIOD_NS / 4);

    // preamble, not counted
    repeat (preamble) begin
      pulse();
    end

    for (int edges = 0; ; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain].push_back(scan_out[chain]);
      end
      if (edges == total_edges) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = next_bit(chain);
        shifted_in[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
      pulse();
    end

    // Every SDFH stage drives the next scan input from QN, so a chain of
    // odd length returns its input inverted.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      int wrong;
      int first_wrong;
      int checked;
      length = CHAIN_LENGTH[chain];
      inverted = length % 2;
      wrong = 0;
      first_wrong = -1;
      checked = 0;
      for (int n = length; n <= length + length + TAIL; n++) begin
        logic expected;
        expected = shifted_in[chain][n - length] ^ inverted[0];
        checked++;
        if (shifted_out[chain][n] !== expected) begin
          if (first_wrong < 0) begin
            first_wrong = n;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %2d: %4d flops, %s, %0d bits out as shifted in", chain, length,
                 inverted ? "inverting" : "not inverting", checked);
      end else begin
        failed++;
        $error("chain %0d: expected %0d flops, %s; %0d of %0d bits wrong, first after %0d shifts; %s",
               chain, length, inverted ? "inverting" : "not inverting", wrong, checked, first_wrong,
               measure(chain));
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
