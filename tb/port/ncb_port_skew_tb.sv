`timescale 1ns/1ps
// Two partitions at DESKEW_DEPTH 6 linked lane to lane, with lane skew toward the one under test
module ncb_port_skew_tb;
  import ncb_model_pkg::*;
  import ncb_bench_pkg::*;

  localparam int DEPTH = 6;

  // The far end is bench port 0 and the port under test bench port 1, so
  // that the lane channels and NoC agents pair them as partners.
  localparam int FAR = 0;
  localparam int NEAR = 1;

  localparam real RING_RESET_NS = 15.0;
  localparam real POWER_UP_RESET_NS = 52.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real PHASE_GRID_NS = 0.25;

  // Lane reset of the port under test, drawn on the phase grid
  localparam real LANE_RESET_MIN_NS = 12.0;
  localparam real LANE_RESET_MAX_NS = 22.0;

  // Time that a skew out of range is watched after the lane reset, and the
  // period of the far end's marker groups (eight words at full rate)
  localparam real HOLD_DOWN_NS = 1500.0;
  localparam real MARKER_GROUP_NS = 16.0;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_PORT_ID = 8'h07;

  // STATUS at full rate: branch a enabled, lanes locked, and either the link
  // up or the deskew out of range
  localparam logic [15:0] STATUS_UP = 16'h001A;
  localparam logic [15:0] STATUS_SKEWED = 16'h0032;

  // Clocks and resets

  real noc_period = 1.0;
  real noc_phase = 0.0;
  real ring_phase = 0.0;
  real lane_phase_a = 0.0;
  real lane_phase_b = 0.0;
  realtime watchdog_ns = 30000.0;
  string test_name = "skew_three";

  logic noc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic lane_clk_a = 1'b0;
  logic lane_clk_b = 1'b0;
  logic noc_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic lane_rst_n [2] = '{1'b0, 1'b0};

  initial begin
    #0.001;
    #(noc_phase);
    forever begin
      noc_clk = 1'b1;
      #(noc_period / 2.0);
      noc_clk = 1'b0;
      #(noc_period / 2.0);
    end
  end

  initial begin
    #0.001;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.001;
    #(lane_phase_a);
    forever begin
      lane_clk_a = 1'b1;
      #1.0;
      lane_clk_a = 1'b0;
      #1.0;
    end
  end

  initial begin
    #0.001;
    #(lane_phase_b);
    forever begin
      lane_clk_b = 1'b1;
      #2.0;
      lane_clk_b = 1'b0;
      #2.0;
    end
  end

  // Partition signals

  logic         noc_in_valid [2];
  logic [127:0] noc_in_data [2];
  logic [2:0]   noc_in_vc [2];
  logic         noc_in_last [2];
  logic [7:0]   noc_in_credit [2];
  logic         noc_out_valid [2];
  logic [127:0] noc_out_data [2];
  logic [2:0]   noc_out_vc [2];
  logic         noc_out_last [2];
  logic [7:0]   noc_out_credit [2];
  logic [255:0] lane_rx_data [2];
  logic [255:0] lane_tx_data [2];
  logic         port_rst [2];
  logic         link_up [2];
  logic         rx_valid [2];
  logic         rx_ready [2];
  logic         rx_restart [2];
  logic [1:0]   rx_count [2];
  logic [383:0] rx_data [2];
  logic [8:0]   rx_vc [2];
  logic [2:0]   rx_last [2];
  logic [9:0]   rx_ack [2];
  logic [47:0]  rx_credit [2];
  logic [1:0]   rx_epoch [2];
  logic [1:0]   replay_epoch [2];
  logic [9:0]   replay_seq [2];
  logic         replay_restart [2];
  logic         tx_valid [2];
  logic         tx_ready [2];
  logic [1:0]   tx_count [2];
  logic [383:0] tx_data [2];
  logic [8:0]   tx_vc [2];
  logic [2:0]   tx_last [2];
  logic [9:0]   tx_seq [2];
  logic [1:0]   tx_epoch [2];
  logic         deq_valid [2];
  logic [2:0]   deq_vc [2];
  logic         ingress_overflow [2];
  logic [7:0]   scan_out [2];

  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_mid_valid;
  logic [15:0]  ring_mid_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  // Partitions, the one under test first on the ring

  ncb_port #(
    .DESKEW_DEPTH (DEPTH)
  ) dut (
    .lane_clk_a    (lane_clk_a),
    .lane_clk_b    (lane_clk_b),
    .lane_rst_n    (lane_rst_n[NEAR]),
    .lane_rx_data  (lane_rx_data[NEAR]),
    .lane_tx_data  (lane_tx_data[NEAR]),
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_mid_valid),
    .ring_out_data (ring_mid_data),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out[NEAR]),
    .port_rst      (port_rst[NEAR]),
    .link_up       (link_up[NEAR]),
    .rx_valid      (rx_valid[NEAR]),
    .rx_ready      (rx_ready[NEAR]),
    .rx_restart    (rx_restart[NEAR]),
    .rx_count      (rx_count[NEAR]),
    .rx_data       (rx_data[NEAR]),
    .rx_vc         (rx_vc[NEAR]),
    .rx_last       (rx_last[NEAR]),
    .rx_ack        (rx_ack[NEAR]),
    .rx_credit     (rx_credit[NEAR]),
    .rx_epoch      (rx_epoch[NEAR]),
    .replay_epoch  (replay_epoch[NEAR]),
    .replay_seq    (replay_seq[NEAR]),
    .replay_restart(replay_restart[NEAR]),
    .tx_valid      (tx_valid[NEAR]),
    .tx_ready      (tx_ready[NEAR]),
    .tx_count      (tx_count[NEAR]),
    .tx_data       (tx_data[NEAR]),
    .tx_vc         (tx_vc[NEAR]),
    .tx_last       (tx_last[NEAR]),
    .tx_seq        (tx_seq[NEAR]),
    .tx_epoch      (tx_epoch[NEAR]),
    .deq_valid     (deq_valid[NEAR]),
    .deq_vc        (deq_vc[NEAR])
  );

  ncb_port #(
    .DESKEW_DEPTH (DEPTH)
  ) far_end (
    .lane_clk_a    (lane_clk_a),
    .lane_clk_b    (lane_clk_b),
    .lane_rst_n    (lane_rst_n[FAR]),
    .lane_rx_data  (lane_rx_data[FAR]),
    .lane_tx_data  (lane_tx_data[FAR]),
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_mid_valid),
    .ring_in_data  (ring_mid_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out[FAR]),
    .port_rst      (port_rst[FAR]),
    .link_up       (link_up[FAR]),
    .rx_valid      (rx_valid[FAR]),
    .rx_ready      (rx_ready[FAR]),
    .rx_restart    (rx_restart[FAR]),
    .rx_count      (rx_count[FAR]),
    .rx_data       (rx_data[FAR]),
    .rx_vc         (rx_vc[FAR]),
    .rx_last       (rx_last[FAR]),
    .rx_ack        (rx_ack[FAR]),
    .rx_credit     (rx_credit[FAR]),
    .rx_epoch      (rx_epoch[FAR]),
    .replay_epoch  (replay_epoch[FAR]),
    .replay_seq    (replay_seq[FAR]),
    .replay_restart(replay_restart[FAR]),
    .tx_valid      (tx_valid[FAR]),
    .tx_ready      (tx_ready[FAR]),
    .tx_count      (tx_count[FAR]),
    .tx_data       (tx_data[FAR]),
    .tx_vc         (tx_vc[FAR]),
    .tx_last       (tx_last[FAR]),
    .tx_seq        (tx_seq[FAR]),
    .tx_epoch      (tx_epoch[FAR]),
    .deq_valid     (deq_valid[FAR]),
    .deq_vc        (deq_vc[FAR])
  );

  // NoC engines of the top, one per partition, and their NoC agents

  logic noc_reset;

  reset_sync u_noc_reset (
    .clk  (noc_clk),
    .rst_n(noc_rst_n),
    .rst  (noc_reset)
  );

  for (genvar p = 0; p < 2; p++) begin : side
    port_engine engine (
      .clk             (noc_clk),
      .noc_reset       (noc_reset),
      .port_rst        (port_rst[p]),
      .scan_enable     (1'b0),
      .noc_in_valid    (noc_in_valid[p]),
      .noc_in_data     (noc_in_data[p]),
      .noc_in_vc       (noc_in_vc[p]),
      .noc_in_last     (noc_in_last[p]),
      .noc_in_credit   (noc_in_credit[p]),
      .noc_out_valid   (noc_out_valid[p]),
      .noc_out_data    (noc_out_data[p]),
      .noc_out_vc      (noc_out_vc[p]),
      .noc_out_last    (noc_out_last[p]),
      .noc_out_credit  (noc_out_credit[p]),
      .link_up         (link_up[p]),
      .rx_valid        (rx_valid[p]),
      .rx_ready        (rx_ready[p]),
      .rx_restart      (rx_restart[p]),
      .rx_count        (rx_count[p]),
      .rx_data         (rx_data[p]),
      .rx_vc           (rx_vc[p]),
      .rx_last         (rx_last[p]),
      .rx_ack          (rx_ack[p]),
      .rx_credit       (rx_credit[p]),
      .rx_epoch        (rx_epoch[p]),
      .replay_epoch    (replay_epoch[p]),
      .replay_seq      (replay_seq[p]),
      .replay_restart  (replay_restart[p]),
      .tx_valid        (tx_valid[p]),
      .tx_ready        (tx_ready[p]),
      .tx_count        (tx_count[p]),
      .tx_data         (tx_data[p]),
      .tx_vc           (tx_vc[p]),
      .tx_last         (tx_last[p]),
      .tx_seq          (tx_seq[p]),
      .tx_epoch        (tx_epoch[p]),
      .deq_valid       (deq_valid[p]),
      .deq_vc          (deq_vc[p]),
      .ingress_overflow(ingress_overflow[p])
    );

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
  end

  // Lane channels

  logic [255:0] far_words;

  ncb_lane_channel #(.SOURCE(FAR)) channel_far (
    .clk_a       (lane_clk_a),
    .clk_b       (lane_clk_b),
    .source_rst_n(lane_rst_n[FAR]),
    .tx_data     (lane_tx_data[FAR]),
    .rx_data     (far_words)
  );

  ncb_lane_channel #(.SOURCE(NEAR)) channel_near (
    .clk_a       (lane_clk_a),
    .clk_b       (lane_clk_b),
    .source_rst_n(lane_rst_n[NEAR]),
    .tx_data     (lane_tx_data[NEAR]),
    .rx_data     (lane_rx_data[FAR])
  );

  // Skew toward the port under test. The far end's words are taken at the
  // rising edge, half a cycle after the channel changes them, and each lane
  // is driven at the falling edge from its own history, so every lane has one
  // word of delay beside its skew. The runs stay at full rate, so the skew
  // follows lane_clk_a alone.
  localparam int HISTORY_WORDS = 8;

  int lane_skew [4] = '{0, 0, 0, 0};
  logic [63:0] lane_history [4][HISTORY_WORDS];

  initial begin
    lane_rx_data[NEAR] = '0;
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < HISTORY_WORDS; i++)
        lane_history[lane][i] = '0;
  end

  always @(posedge lane_clk_a)
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = HISTORY_WORDS - 1; i > 0; i--)
        lane_history[lane][i] <= lane_history[lane][i - 1];
      lane_history[lane][0] <= far_words[64*lane +: 64];
    end

  always @(negedge lane_clk_a)
    for (int lane = 0; lane < 4; lane++)
      lane_rx_data[NEAR][64*lane +: 64] = lane_history[lane][lane_skew[lane]];

  // Link-up of the port under test, on its own pin, while it must stay down
  bit hold_down = 1'b0;
  int up_cycles = 0;

  always @(posedge noc_clk)
    if (hold_down && link_up[NEAR] !== 1'b0)
      up_cycles++;

  // Ring

  logic [15:0] ring_words [$];
  bit ring_have_header = 1'b0;
  logic [15:0] ring_header = '0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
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

  // hops 0 is the port under test and hops 1 the far end
  task automatic ring_access(input logic [1:0] op, input int hops, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] value);
    logic [15:0] header;
    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, 3'(hops), 3'b000, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int cycle = 0; cycle < 32 && ring_words.size() < 2; cycle++)
      @(negedge ring_clk);
    value = '0;
    if (ring_words.size() < 2) begin
      fail($sformatf("ring %s of node %0d address %02h got no response", op[0] ? "write" : "read", hops, address));
      return;
    end
    header = ring_words.pop_front();
    value = ring_words.pop_front();
    if (header !== {op | 2'b10, 3'd0, 3'b000, address})
      fail($sformatf("ring response header %04h to node %0d address %02h", header, hops, address));
    else if (op[0] && value !== data)
      fail($sformatf("ring write response data %04h, expected %04h", value, data));
  endtask

  task automatic ring_read(input int hops, input logic [7:0] address, output logic [15:0] value);
    ring_access(2'd0, hops, address, 16'h0000, value);
  endtask

  task automatic ring_write(input int hops, input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    ring_access(2'd1, hops, address, data, value);
  endtask

  task automatic expect_status(input logic [15:0] expected, input string when);
    logic [15:0] value;
    ring_read(0, REG_STATUS, value);
    $display("%0.1f ns: STATUS %04h %s", $realtime, value, when);
    if (value !== expected)
      fail($sformatf("STATUS reads %04h %s, expected %04h", value, when, expected));
  endtask

  // Common steps

  function automatic string skew_text();
    return $sformatf("lane skew %0d %0d %0d %0d words", lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
  endfunction

  task automatic wait_link_up(input real timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (!(tx_up[FAR] && tx_up[NEAR] && link_up[NEAR] === 1'b1) && $realtime < limit)
      #10.0;
    if (!(tx_up[FAR] && tx_up[NEAR] && link_up[NEAR] === 1'b1))
      fail($sformatf("link not up %0.0f ns into %s (ends up %0d%0d, link_up %b)", timeout, skew_text(),
                     tx_up[FAR], tx_up[NEAR], link_up[NEAR]));
    else
      $display("%0.1f ns: link up with %s", $realtime, skew_text());
  endtask

  task automatic bring_up();
    real release_at [2];
    release_at[0] = RING_RESET_NS + 0.001 * random_below(3000);
    release_at[1] = POWER_UP_RESET_NS + 0.001 * random_below(3000);
    fork
      begin
        #(release_at[0]);
        ring_rst_n = 1'b1;
      end
      begin
        #(release_at[1]);
        noc_rst_n = 1'b1;
        lane_rst_n[FAR] = 1'b1;
        lane_rst_n[NEAR] = 1'b1;
      end
    join
    #100.0;
    for (int hops = 0; hops < 2; hops++) begin
      expect_register(hops, REG_PORT_ID, 16'h4E50, "ID");
      ring_write(hops, REG_CONTROL, 16'h0002);
    end
    wait_link_up(4000.0);
    expect_status(STATUS_UP, "after power-up");
  endtask

  task automatic expect_register(input int hops, input logic [7:0] address, input logic [15:0] expected,
                                 input string what);
    logic [15:0] value;
    ring_read(hops, address, value);
    if (value !== expected)
      fail($sformatf("%s of node %0d reads %04h, expected %04h", what, hops, value, expected));
  endtask

  task automatic start_traffic();
    for (int p = 0; p < 2; p++) begin
      vc_enable[p] = 8'hFF;
      traffic_enable[p] = 1'b1;
    end
  endtask

  // The skew corrupts the flits toward the port under test, so it drops to
  // training and its ready-less markers take the far end down too.
  task automatic apply_skew(input int skew [4]);
    longint markers;
    realtime limit;
    markers = tx_markers[NEAR];
    lane_skew = skew;
    disturb(NEAR, $realtime + 3000.0);
    disturb(FAR, $realtime + 3000.0);
    limit = $realtime + 2000.0;
    while ((tx_markers[NEAR] == markers || tx_up[FAR]) && $realtime < limit)
      #10.0;
    if (tx_markers[NEAR] == markers)
      fail($sformatf("port kept the link up with %s", skew_text()));
    else if (tx_up[FAR])
      fail($sformatf("far end stayed up with %s toward the port", skew_text()));
    else
      $display("%0.1f ns: both ends training with %s", $realtime, skew_text());
  endtask

  // Lane reset of the port under test, released while the far end's marker
  // groups keep arriving
  task automatic pulse_lane_reset();
    real length;
    #(PHASE_GRID_NS * random_below(160));
    length = LANE_RESET_MIN_NS + PHASE_GRID_NS * random_below(int'((LANE_RESET_MAX_NS - LANE_RESET_MIN_NS)
                                                                  / PHASE_GRID_NS) + 1);
    disturb(NEAR, $realtime + length + 1500.0);
    allow_cut(NEAR, length + 40.0);
    lane_rst_n[NEAR] = 1'b0;
    #(length);
    lane_rst_n[NEAR] = 1'b1;
    $display("%0.1f ns: lane reset of %0.2f ns released", $realtime, length);
  endtask

  // A skew within range: the port may not show it out of range at any time,
  // and the link comes up again and carries traffic.
  task automatic skew_in_range(input int skew [4]);
    logic [15:0] value;
    int flagged;
    apply_skew(skew);
    flagged = 0;
    for (int i = 0; i < 10; i++) begin
      ring_read(0, REG_STATUS, value);
      if (value[5] !== 1'b0)
        flagged++;
    end
    pulse_lane_reset();
    for (int i = 0; i < 20; i++) begin
      ring_read(0, REG_STATUS, value);
      if (value[5] !== 1'b0)
        flagged++;
    end
    if (flagged > 0)
      fail($sformatf("STATUS showed the deskew out of range in %0d of 30 reads with %s", flagged, skew_text()));
    wait_link_up(6000.0);
    #500.0;
    expect_status(STATUS_UP, $sformatf("with %s", skew_text()));
  endtask

  // A skew of four words: the port stays in training with its lanes locked
  // and the skew shown in STATUS, while the far end keeps sending marker
  // groups. Once the skew is gone the link comes up again.
  task automatic skew_out_of_range(input int skew [4]);
    logic [15:0] value;
    realtime limit;
    int reads;
    int reads_up;
    int samples_up;
    longint far_markers;
    apply_skew(skew);
    pulse_lane_reset();
    far_markers = tx_markers[FAR];
    up_cycles = 0;
    hold_down = 1'b1;
    reads = 0;
    reads_up = 0;
    samples_up = 0;
    limit = $realtime + HOLD_DOWN_NS;
    while ($realtime < limit) begin
      ring_read(0, REG_STATUS, value);
      reads++;
      if (value[3] !== 1'b0)
        reads_up++;
      if (tx_up[NEAR] || tx_up[FAR])
        samples_up++;
      #20.0;
    end
    hold_down = 1'b0;
    if (reads_up > 0 || samples_up > 0 || up_cycles > 0)
      fail($sformatf("link came up with %s (STATUS up in %0d of %0d reads, up on the wires in %0d, link_up high for %0d noc cycles)",
                     skew_text(), reads_up, reads, samples_up, up_cycles));
    if (tx_markers[FAR] - far_markers < longint'(HOLD_DOWN_NS / MARKER_GROUP_NS))
      fail($sformatf("far end sent only %0d markers in %0.0f ns of training", tx_markers[FAR] - far_markers,
                     HOLD_DOWN_NS));
    expect_status(STATUS_SKEWED, $sformatf("with %s", skew_text()));
    lane_skew = '{0, 0, 0, 0};
    wait_link_up(6000.0);
    #300.0;
    expect_status(STATUS_UP, "with the skew removed");
  endtask

  task automatic drain(input real timeout);
    realtime limit;
    longint left;
    for (int p = 0; p < 2; p++)
      traffic_enable[p] = 1'b0;
    limit = $realtime + timeout;
    left = 1;
    while (left > 0 && $realtime < limit) begin
      #20.0;
      left = streams[FAR].total_pending() + streams[NEAR].total_pending();
    end
    for (int p = 0; p < 2; p++)
      for (int v = 0; v < 8; v++)
        if (streams[p].pending[v].size() > 0)
          fail($sformatf("%s: %0d flits of vc%0d never came out, first %s", streams[p].name,
                         streams[p].pending[v].size(), v, flit_text(streams[p].pending[v][0])));
    #250.0;
    for (int p = 0; p < 2; p++)
      for (int v = 0; v < 8; v++)
        if (held_credits[p][v] != VC_SLOTS)
          fail($sformatf("p%0d upstream holds %0d credits on idle vc%0d, expected %0d", p, held_credits[p][v], v,
                         VC_SLOTS));
  endtask

  task automatic finish_run(input int cases);
    longint checked;
    drain(6000.0);
    checked = streams[FAR].checked + streams[NEAR].checked;
    for (int p = 0; p < 2; p++)
      if (ingress_overflow[p] !== 1'b0)
        fail($sformatf("p%0d ingress discarded a flit for lack of a credit", p));
    $display("SUMMARY test=%s deskew_depth=%0d skew_cases=%0d flits_checked=%0d trainings=%0d", test_name, DEPTH,
             cases, checked, trainings[FAR] + trainings[NEAR]);
    if (checked == 0)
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

  task automatic test_skew_three();
    int lane;
    int skew [4];
    bring_up();
    start_traffic();
    #400.0;

    lane = random_below(4);
    skew = '{0, 0, 0, 0};
    skew[lane] = 3;
    skew_in_range(skew);

    // The same lane three words early
    skew = '{3, 3, 3, 3};
    skew[lane] = 0;
    skew_in_range(skew);

    lane_skew = '{0, 0, 0, 0};
    finish_run(2);
  endtask

  task automatic test_skew_four_one_lane();
    int skew [4];
    bring_up();
    start_traffic();
    #300.0;
    for (int lane = 0; lane < 4; lane++) begin
      skew = '{0, 0, 0, 0};
      skew[lane] = 4;
      skew_out_of_range(skew);
      #300.0;
    end
    finish_run(4);
  endtask

  task automatic test_skew_four_two_lanes();
    int skew [4];
    bring_up();
    start_traffic();
    #300.0;
    for (int other = 1; other < 4; other++) begin
      skew = '{4, 0, 0, 0};
      skew[other] = 4;
      skew_out_of_range(skew);
      #300.0;
    end
    finish_run(3);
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
    seed_random(seed * 6007 + test_name.len());
    noc_phase = PHASE_GRID_NS * random_below(4);
    ring_phase = PHASE_GRID_NS * random_below(20);
    lane_phase_a = PHASE_GRID_NS * random_below(8);
    lane_phase_b = PHASE_GRID_NS * random_below(16);
    $display("ncb_port_skew_tb: test %s seed %0d deskew depth %0d noc_clk %0.3f ns", test_name, seed, DEPTH,
             noc_period);
    case (test_name)
      "skew_three": test_skew_three();
      "skew_four_one_lane": test_skew_four_one_lane();
      "skew_four_two_lanes": test_skew_four_two_lanes();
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
