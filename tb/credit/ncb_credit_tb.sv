`timescale 1ns/1ps
// Uncredited NoC flits in the cycle of an ingress grant, port 0 looped to port 1
module ncb_credit_tb;
  import ncb_model_pkg::*;
  import ncb_bench_pkg::*;

  // Port 0 has its own upstream model, and port 1 is its far end
  localparam int NEAR = 0;
  localparam int FAR = 1;

  localparam real NOC_RESET_NS = 12.0;
  localparam real RING_RESET_NS = 15.0;
  localparam real POWER_UP_LANE_RESET_NS = 52.0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real PHASE_GRID_NS = 0.25;

  // Flood lengths, first against the withheld far egress and then while
  // its flits drain and the credits come back
  localparam real FLOOD_WITHHELD_NS = 100.0;
  localparam real FLOOD_RELEASED_NS = 400.0;

  localparam logic [7:0] REG_NOC_STATUS = 8'h02;
  localparam logic [15:0] NOC_STATUS_OVERFLOW = 16'h010F;

  // NOC_STATUS fields of port 0
  localparam int STATUS_LINK_UP = 0;
  localparam int STATUS_PORT_RST = 4;
  localparam int STATUS_OVERFLOW = 8;

  localparam logic [3:0] UNCREDITED_TAG = 4'hC;

  localparam int MODE_IDLE = 0;
  localparam int MODE_TRAFFIC = 1;
  localparam int MODE_FLOOD = 2;
  localparam int MODE_BURST = 3;
  localparam int MODE_FIRST_GRANT = 4;

  // Clocks and resets

  real noc_period = 1.0;
  real noc_phase = 0.0;
  real ring_phase = 0.0;
  real lane_phase_a [2] = '{0.0, 0.0};
  real lane_phase_b [2] = '{0.0, 0.0};
  realtime watchdog_ns = 12000.0;
  string test_name = "credit_rule";

  logic noc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic lane_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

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

  for (genvar pair = 0; pair < 2; pair++) begin : lane_clocks
    logic clk_a = 1'b0;
    logic clk_b = 1'b0;

    initial begin
      #0.001;
      #(lane_phase_a[pair]);
      forever begin
        clk_a = 1'b1;
        #1.0;
        clk_a = 1'b0;
        #1.0;
      end
    end

    initial begin
      #0.001;
      #(lane_phase_b[pair]);
      forever begin
        clk_b = 1'b1;
        #2.0;
        clk_b = 1'b0;
        #2.0;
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
    .p0_lane_clk_b    (lane_clocks[0].clk_b),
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
    .p1_lane_clk_b    (lane_clocks[0].clk_b),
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
    .p2_lane_clk_b    (lane_clocks[1].clk_b),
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
    .p3_lane_clk_b    (lane_clocks[1].clk_b),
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

  // NoC agents of ports 1 to 3

  for (genvar p = 1; p < 4; p++) begin : noc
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

  ncb_lane_channel #(.SOURCE(0)) channel0 (
    .clk_a       (lane_clocks[0].clk_a),
    .clk_b       (lane_clocks[0].clk_b),
    .source_rst_n(lane_rst_n[0]),
    .tx_data     (lane_tx_data[0]),
    .rx_data     (lane_rx_data[1])
  );

  ncb_lane_channel #(.SOURCE(1)) channel1 (
    .clk_a       (lane_clocks[0].clk_a),
    .clk_b       (lane_clocks[0].clk_b),
    .source_rst_n(lane_rst_n[1]),
    .tx_data     (lane_tx_data[1]),
    .rx_data     (lane_rx_data[0])
  );

  ncb_lane_channel #(.SOURCE(2)) channel2 (
    .clk_a       (lane_clocks[1].clk_a),
    .clk_b       (lane_clocks[1].clk_b),
    .source_rst_n(lane_rst_n[2]),
    .tx_data     (lane_tx_data[2]),
    .rx_data     (lane_rx_data[3])
  );

  ncb_lane_channel #(.SOURCE(3)) channel3 (
    .clk_a       (lane_clocks[1].clk_a),
    .clk_b       (lane_clocks[1].clk_b),
    .source_rst_n(lane_rst_n[3]),
    .tx_data     (lane_tx_data[3]),
    .rx_data     (lane_rx_data[2])
  );

  // Upstream and downstream of port 0

  longint cycle = 0;
  int edges_since_release = 0;
  int near_mode = MODE_IDLE;
  int flood_vc = 0;
  int next_vc = 0;
  int packet_left [8] = '{default: 0};
  int vc_serial [8] = '{default: 0};
  bit over_granted [8] = '{default: 1'b0};

  int uncredited_sent = 0;
  int flood_grants = 0;

  // Grants that found the upstream without a credit. The uncredited flit of
  // the grant's own cycle is keyed by that cycle, and the credited flit of
  // the next cycle by its VC and serial (data bits 119:96).
  bit own_cycle_flits [longint];
  bit next_cycle_flits [int];
  bit next_cycle_numbered [int];
  bit next_cycle_due = 1'b0;
  longint first_own_cycle = -1;

  // Pairs whose grant had no other grant of the VC in the next cycle, so
  // that the flit of that cycle can spend only this one
  int lone_grants = 0;

  // Flit pair on the first grant of a VC that never held a credit
  int first_vc = 0;
  longint first_grant_cycle = -1;
  int first_serial = -1;

  int burst_left = 0;
  int burst_sent = 0;
  int burst_first_serial = 0;
  longint burst_first_cycle = -1;
  longint burst_last_cycle = -1;
  bit burst_stalled = 1'b0;

  initial begin
    noc_in_valid[NEAR] = 1'b0;
    noc_in_data[NEAR] = '0;
    noc_in_vc[NEAR] = '0;
    noc_in_last[NEAR] = 1'b0;
    noc_out_credit[NEAR] = '0;
  end

  function automatic bit uncredited(logic [127:0] data);
    return data[127:124] === UNCREDITED_TAG;
  endfunction

  function automatic string uncredited_text(logic [127:0] data);
    return $sformatf("uncredited flit %0d on vc%0d from cycle %0d", data[115:96], data[119:116], data[95:64]);
  endfunction

  function automatic void drive(logic [127:0] data, int vc, bit last);
    noc_in_valid[NEAR] = 1'b1;
    noc_in_data[NEAR] = data;
    noc_in_vc[NEAR] = 3'(vc);
    noc_in_last[NEAR] = last;
  endfunction

  function automatic void send_credited(int vc);
    noc_flit_t f;
    if (packet_left[vc] == 0)
      packet_left[vc] = 1 + random_below(4);
    packet_left[vc]--;
    f.data = {4'(NEAR), 4'(noc_generation), 4'(vc), 20'(vc_serial[vc]), random_word(), random_word(), random_word()};
    f.vc = 3'(vc);
    f.last = packet_left[vc] == 0;
    vc_serial[vc]++;
    drive(f.data, vc, f.last);
    held_credits[NEAR][vc]--;
    streams[NEAR].ingress(f);
    ingress_flits[NEAR]++;
  endfunction

  function automatic void send_uncredited(int vc);
    drive({UNCREDITED_TAG, 4'(NEAR), 4'(vc), 20'(uncredited_sent), 32'(cycle), random_word(), random_word()},
          vc, 1'b1);
    uncredited_sent++;
  endfunction

  // Credited flit that spends a grant of the previous cycle
  function automatic void send_on_grant(int vc);
    next_cycle_flits[int'({4'(vc), 20'(vc_serial[vc])})] = 1'b1;
    send_credited(vc);
  endfunction

  function automatic int pick_vc();
    int vc;
    for (int k = 0; k < 8; k++) begin
      vc = (next_vc + k) % 8;
      if (vc_enable[NEAR][vc] && held_credits[NEAR][vc] > 0) begin
        next_vc = (vc + 1) % 8;
        return vc;
      end
    end
    return -1;
  endfunction

  function automatic void take_egress();
    noc_flit_t f;
    string message;
    int vc;
    if ($isunknown({noc_out_data[NEAR], noc_out_vc[NEAR], noc_out_last[NEAR]})) begin
      fail("p0 egress flit has unknown bits");
      return;
    end
    f.data = noc_out_data[NEAR];
    f.vc = noc_out_vc[NEAR];
    f.last = noc_out_last[NEAR];
    vc = int'(f.vc);
    if (granted_credits[NEAR][vc] <= 0)
      fail($sformatf("p0 egress sent on vc%0d without a credit", vc));
    else
      granted_credits[NEAR][vc]--;
    message = streams[FAR].egress(f);
    if (message != "")
      fail($sformatf("p0 egress: %s", message));
    dequeue_total[NEAR][vc]++;
    vc_egress[NEAR][vc]++;
    egress_flits[NEAR]++;
  endfunction

  always @(posedge noc_clk) begin
    cycle++;
    edges_since_release = noc_rst_n ? edges_since_release + 1 : 0;
  end

  // Everything acts at the falling edge, as in the NoC agents. The flit of
  // this cycle is picked before the grants on the pins are counted, so a
  // grant is spent from the next cycle on.
  always @(negedge noc_clk) begin
    int vc;
    bit uncredited_now;
    bit spent_now;
    noc_in_valid[NEAR] = 1'b0;
    uncredited_now = 1'b0;
    spent_now = 1'b0;
    if (!noc_rst_n || edges_since_release < 5) begin
      noc_out_credit[NEAR] = '0;
      for (int v = 0; v < 8; v++) begin
        held_credits[NEAR][v] = 0;
        granted_credits[NEAR][v] = 0;
      end
    end else begin

      // Downstream
      if (noc_out_valid[NEAR] === 1'b1)
        take_egress();
      else if (noc_out_valid[NEAR] !== 1'b0)
        fail("p0 egress valid is unknown");
      for (int v = 0; v < 8; v++) begin
        noc_out_credit[NEAR][v] = granted_credits[NEAR][v] < sink_depth[NEAR];
        if (noc_out_credit[NEAR][v])
          granted_credits[NEAR][v]++;
      end
      if ($isunknown(noc_in_credit[NEAR]))
        fail("p0 ingress credit is unknown");

      // Next flit
      case (near_mode)
        MODE_TRAFFIC: begin
          if (random_below(100) < 70) begin
            vc = pick_vc();
            if (vc >= 0)
              send_credited(vc);
          end
        end
        MODE_FLOOD: begin
          if (held_credits[NEAR][flood_vc] > 0 && next_cycle_due) begin
            send_on_grant(flood_vc);
            spent_now = 1'b1;
          end else if (held_credits[NEAR][flood_vc] > 0) begin
            send_credited(flood_vc);
          end else begin
            send_uncredited(flood_vc);
            uncredited_now = 1'b1;
          end
          next_cycle_due = 1'b0;
        end
        MODE_FIRST_GRANT: begin
          if (first_grant_cycle < 0 && held_credits[NEAR][first_vc] == 0 && noc_in_credit[NEAR][first_vc] === 1'b1) begin
            send_uncredited(first_vc);
            own_cycle_flits[cycle] = 1'b1;
            first_grant_cycle = cycle;
          end else if (first_grant_cycle >= 0 && first_serial < 0) begin
            if (held_credits[NEAR][first_vc] > 0) begin
              first_serial = vc_serial[first_vc];
              send_on_grant(first_vc);
            end else begin
              fail($sformatf("p0 upstream holds no credit on vc%0d after its first grant", first_vc));
              first_serial = 0;
            end
          end
        end
        MODE_BURST: begin
          if (burst_left > 0) begin
            if (held_credits[NEAR][flood_vc] > 0) begin
              if (burst_sent == 0) begin
                burst_first_serial = vc_serial[flood_vc];
                burst_first_cycle = cycle;
              end
              send_credited(flood_vc);
              burst_last_cycle = cycle;
              burst_sent++;
              burst_left--;
            end else if (!burst_stalled) begin
              fail($sformatf("p0 burst on vc%0d ran out of credits with %0d flits left", flood_vc, burst_left));
              burst_stalled = 1'b1;
            end
          end
        end
        default: ;
      endcase

      // Grants of this cycle
      if (spent_now && noc_in_credit[NEAR][flood_vc] !== 1'b1)
        lone_grants++;
      for (int v = 0; v < 8; v++) begin
        if (noc_in_credit[NEAR][v] === 1'b1) begin
          if (near_mode == MODE_FLOOD && v == flood_vc && uncredited_now) begin
            flood_grants++;
            own_cycle_flits[cycle] = 1'b1;
            next_cycle_due = 1'b1;
            if (first_own_cycle < 0)
              first_own_cycle = cycle;
          end
          held_credits[NEAR][v]++;
        end
        if (held_credits[NEAR][v] + streams[NEAR].outstanding(v) > VC_SLOTS && !over_granted[v]) begin
          fail($sformatf("p0 upstream holds %0d credits on vc%0d with %0d flits in the bridge",
                         held_credits[NEAR][v], v, streams[NEAR].outstanding(v)));
          over_granted[v] = 1'b1;
        end
      end
    end
  end

  // Lane tap of port 0, where no data flit may carry an uncredited one. Two
  // words that straddle a flit boundary fail the CRC, so the CRC alone frames
  // the data flits.
  logic [255:0] tap_previous = '0;
  bit tap_skip = 1'b0;
  int uncredited_numbered = 0;
  int own_cycle_numbered = 0;
  bit burst_on_wires [int];

  always @(negedge lane_clocks[0].clk_a) begin
    logic [511:0] flit;
    header_t h;
    noc_flit_t slot;
    flit = {lane_tx_data[NEAR], tap_previous};
    tap_previous = lane_tx_data[NEAR];
    if (tap_skip) begin
      tap_skip = 1'b0;
    end else if (flit[1:0] === KIND_DATA && crc_good(flit)) begin
      tap_skip = 1'b1;
      h = unpack_header(flit);
      for (int j = 0; j < SLOT_COUNT; j++)
        if (j < h.count) begin
          slot = slot_flit(flit, j);
          if (uncredited(slot.data) && own_cycle_flits.exists(longint'(slot.data[95:64]))) begin
            uncredited_numbered++;
            own_cycle_numbered++;
            fail($sformatf("p0 %s, in the cycle of a grant, took seq %0d", uncredited_text(slot.data),
                           10'(h.seq + 10'(j))));
          end else if (uncredited(slot.data)) begin
            uncredited_numbered++;
            fail($sformatf("p0 %s took seq %0d", uncredited_text(slot.data), 10'(h.seq + 10'(j))));
          end else if (near_mode == MODE_BURST && int'(slot.vc) == flood_vc
                       && int'(slot.data[115:96]) - burst_first_serial >= 0
                       && int'(slot.data[115:96]) - burst_first_serial < VC_SLOTS) begin
            burst_on_wires[int'(slot.data[115:96])] = 1'b1;
          end
          if (!uncredited(slot.data) && next_cycle_flits.exists(int'(slot.data[119:96])))
            next_cycle_numbered[int'(slot.data[119:96])] = 1'b1;
        end
    end
  end

  // Far egress tap
  int uncredited_out = 0;

  always @(negedge noc_clk)
    if (noc_rst_n && noc_out_valid[FAR] === 1'b1 && uncredited(noc_out_data[FAR])) begin
      string where;
      where = own_cycle_flits.exists(longint'(noc_out_data[FAR][95:64])) ? ", driven in the cycle of a grant," : "";
      uncredited_out++;
      fail($sformatf("p1 egress: p0 %s%s came out", uncredited_text(noc_out_data[FAR]), where));
    end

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

  task automatic ring_read(input int hops, input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header;
    ring_words.delete();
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

  task automatic expect_noc_status(input logic [15:0] expected, input string when);
    logic [15:0] value;
    ring_read(0, REG_NOC_STATUS, value);
    $display("%0.1f ns: NOC_STATUS %04h %s", $realtime, value, when);
    if (value !== expected)
      fail($sformatf("NOC_STATUS reads %04h %s, expected %04h", value, when, expected));
  endtask

  // Common steps

  // Mode and withhold changes are made at a rising edge, so that the
  // falling-edge models never see them half done.
  task automatic set_mode(input int mode);
    @(posedge noc_clk);
    near_mode = mode;
  endtask

  task automatic set_withhold(input logic [7:0] vcs);
    @(posedge noc_clk);
    withhold[FAR] = vcs;
  endtask

  // Ports 0 and 1 leave their lane reset only once NOC_STATUS shows port 0
  // out of its NoC handshake with a clear overflow bit. Its first grants
  // then come after that read.
  task automatic bring_up();
    real release_at [3];
    realtime limit;
    logic [15:0] value;
    release_at[0] = NOC_RESET_NS + 0.001 * random_below(3000);
    release_at[1] = POWER_UP_LANE_RESET_NS + 0.001 * random_below(3000);
    release_at[2] = RING_RESET_NS + 0.001 * random_below(3000);
    fork
      begin
        #(release_at[0]);
        noc_rst_n = 1'b1;
      end
      begin
        #(release_at[1]);
        lane_rst_n[2] = 1'b1;
        lane_rst_n[3] = 1'b1;
      end
      begin
        #(release_at[2]);
        ring_rst_n = 1'b1;
      end
    join
    value = 'x;
    for (int k = 0; k < 40 && value[STATUS_PORT_RST] !== 1'b0; k++)
      ring_read(0, REG_NOC_STATUS, value);
    $display("%0.1f ns: NOC_STATUS %04h before the lane reset of p0 and p1 ends", $realtime, value);
    if (value[STATUS_PORT_RST] !== 1'b0 || value[STATUS_LINK_UP] !== 1'b0 || value[STATUS_OVERFLOW] !== 1'b0)
      fail($sformatf("NOC_STATUS reads %04h before p0 trains, expected port_rst, link up and overflow of p0 at 0",
                     value));
    lane_rst_n[NEAR] = 1'b1;
    lane_rst_n[FAR] = 1'b1;
    limit = $realtime + 4000.0;
    while (!(tx_up[0] && tx_up[1] && tx_up[2] && tx_up[3]) && $realtime < limit)
      #10.0;
    if (!(tx_up[0] && tx_up[1] && tx_up[2] && tx_up[3]))
      fail($sformatf("links not up (ports up %0d%0d%0d%0d)", tx_up[0], tx_up[1], tx_up[2], tx_up[3]));
    else
      $display("%0.1f ns: links up", $realtime);
  endtask

  task automatic start_traffic();
    for (int p = 1; p < 4; p++)
      traffic_enable[p] = 1'b1;
    set_mode(MODE_TRAFFIC);
  endtask

  task automatic drain(input real timeout);
    realtime limit;
    longint left;
    for (int p = 1; p < 4; p++)
      traffic_enable[p] = 1'b0;
    set_mode(MODE_IDLE);
    set_withhold(8'h00);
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
    #250.0;
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < 8; v++)
        if (held_credits[p][v] != VC_SLOTS)
          fail($sformatf("p%0d upstream holds %0d credits on idle vc%0d, expected %0d", p, held_credits[p][v], v,
                         VC_SLOTS));
  endtask

  function automatic longint total_checked();
    longint total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += streams[p].checked;
    return total;
  endfunction

  // Run

  // A grant that finds the upstream without a credit: the flit driven in the
  // grant's own cycle must be dropped, and the one of the next cycle, which
  // spends the grant, must be taken and delivered.
  task automatic check_grant_pairs(input string what, input int pairs);
    int numbered;
    numbered = 0;
    foreach (next_cycle_flits[key])
      if (next_cycle_numbered.exists(key))
        numbered++;
    $display("%0.1f ns: grants on %s that found the upstream without a credit %0d, flits that spent them in the next cycle %0d, with a sequence number %0d",
             $realtime, what, pairs, next_cycle_flits.size(), numbered);
    if (pairs == 0)
      fail($sformatf("no grant on %s found the upstream without a credit", what));
    if (numbered != next_cycle_flits.size())
      fail($sformatf("%0d of the %0d flits that spent a grant in the cycle after it took a sequence number (%s)",
                     numbered, next_cycle_flits.size(), what));
  endtask

  task automatic test_credit_rule();
    realtime limit;
    longint delivered_before;
    int far_credits;
    flood_vc = random_below(8);
    first_vc = random_below(8);

    // First grant of a VC, with a flit in its own cycle
    near_mode = MODE_FIRST_GRANT;
    bring_up();
    limit = $realtime + 1000.0;
    while (first_serial < 0 && $realtime < limit)
      #10.0;
    if (first_serial < 0)
      fail($sformatf("p0 got no grant on vc%0d after link-up", first_vc));
    else
      $display("%0.1f ns: p0 first grant on vc%0d in cycle %0d, uncredited flit in that cycle, serial %0d after it",
               $realtime, first_vc, first_grant_cycle, first_serial);
    set_mode(MODE_IDLE);
    #100.0;
    check_grant_pairs($sformatf("vc%0d at link-up", first_vc), first_grant_cycle >= 0);
    expect_noc_status(NOC_STATUS_OVERFLOW, $sformatf("after a flit in the cycle of the first grant on vc%0d", first_vc));
    start_traffic();
    #300.0;

    // Fill the far end's slots of the VC
    set_withhold(8'(1 << flood_vc));
    limit = $realtime + 2000.0;
    while ((held_credits[NEAR][flood_vc] != 0 || streams[NEAR].outstanding(flood_vc) != VC_SLOTS)
           && $realtime < limit)
      #10.0;
    set_mode(MODE_IDLE);
    #50.0;
    if (held_credits[NEAR][flood_vc] != 0 || streams[NEAR].outstanding(flood_vc) != VC_SLOTS)
      fail($sformatf("p0 vc%0d holds %0d credits with %0d flits in the bridge, expected 0 and %0d", flood_vc,
                     held_credits[NEAR][flood_vc], streams[NEAR].outstanding(flood_vc), VC_SLOTS));
    else
      $display("%0.1f ns: p1 egress holds all %0d flits of vc%0d", $realtime, VC_SLOTS, flood_vc);

    // Uncredited flits, first against the withheld far egress
    set_mode(MODE_FLOOD);
    #(FLOOD_WITHHELD_NS);
    expect_noc_status(NOC_STATUS_OVERFLOW, "after the first uncredited flits");
    if (flood_grants != 0)
      fail($sformatf("p0 got %0d grants on vc%0d while p1 withheld its egress", flood_grants, flood_vc));
    set_withhold(8'h00);
    #(FLOOD_RELEASED_NS);
    set_mode(MODE_TRAFFIC);
    $display("%0.1f ns: vc%0d flood of %0d uncredited flits, %0d grants found the upstream without a credit, %0d of them alone, the first in cycle %0d",
             $realtime, flood_vc, uncredited_sent, flood_grants, lone_grants, first_own_cycle);
    if (lone_grants == 0)
      fail($sformatf("no grant on vc%0d that found the upstream without a credit was followed by a cycle without one",
                     flood_vc));

    // Legal traffic, then an empty bridge
    #300.0;
    drain(3000.0);
    check_grant_pairs($sformatf("vc%0d and vc%0d", first_vc, flood_vc), flood_grants + (first_grant_cycle >= 0));

    // The 32 credits held on the idle VC go out back to back against a
    // withheld far egress. That egress still holds the few credits it was
    // granted before, so exactly that many flits leave and as many credits
    // come back, and no more.
    set_withhold(8'(1 << flood_vc));
    #20.0;
    far_credits = granted_credits[FAR][flood_vc];
    burst_left = held_credits[NEAR][flood_vc] < VC_SLOTS ? held_credits[NEAR][flood_vc] : VC_SLOTS;
    delivered_before = streams[NEAR].delivered[flood_vc];
    set_mode(MODE_BURST);
    #200.0;
    if (burst_sent != VC_SLOTS || burst_last_cycle - burst_first_cycle != VC_SLOTS - 1)
      fail($sformatf("p0 burst on vc%0d sent %0d flits in cycles %0d to %0d, expected %0d back to back", flood_vc,
                     burst_sent, burst_first_cycle, burst_last_cycle, VC_SLOTS));
    if (burst_on_wires.size() != VC_SLOTS)
      fail($sformatf("%0d of the %0d burst flits on vc%0d reached the lane wires", burst_on_wires.size(), VC_SLOTS,
                     flood_vc));
    if (streams[NEAR].delivered[flood_vc] - delivered_before != far_credits)
      fail($sformatf("p1 egress sent %0d vc%0d flits while withheld with %0d credits",
                     streams[NEAR].delivered[flood_vc] - delivered_before, flood_vc, far_credits));
    if (held_credits[NEAR][flood_vc] != far_credits)
      fail($sformatf("p0 upstream holds %0d credits on vc%0d after its burst, expected the %0d that p1 egress freed",
                     held_credits[NEAR][flood_vc], flood_vc, far_credits));
    $display("%0.1f ns: burst of %0d flits on vc%0d in cycles %0d to %0d, %0d on the lane wires, %0d left p1 on its earlier credits",
             $realtime, burst_sent, flood_vc, burst_first_cycle, burst_last_cycle, burst_on_wires.size(),
             far_credits);
    set_mode(MODE_IDLE);
    set_withhold(8'h00);
    limit = $realtime + 1000.0;
    while (streams[NEAR].delivered[flood_vc] - delivered_before < burst_sent && $realtime < limit)
      #10.0;
    if (streams[NEAR].delivered[flood_vc] - delivered_before != VC_SLOTS)
      fail($sformatf("p1 egress delivered %0d of the %0d burst flits on vc%0d",
                     streams[NEAR].delivered[flood_vc] - delivered_before, VC_SLOTS, flood_vc));

    // Legal traffic after
    start_traffic();
    #300.0;
    drain(3000.0);
    expect_noc_status(NOC_STATUS_OVERFLOW, "at the end");

    $display("SUMMARY test=%s first_vc=%0d flood_vc=%0d uncredited_flits=%0d lone_grants=%0d grant_cycle_flits=%0d numbered=%0d grant_cycle_numbered=%0d delivered=%0d next_cycle_flits=%0d next_cycle_numbered=%0d burst=%0d flits_checked=%0d",
             test_name, first_vc, flood_vc, uncredited_sent, lone_grants, own_cycle_flits.size(), uncredited_numbered,
             own_cycle_numbered, uncredited_out, next_cycle_flits.size(), next_cycle_numbered.size(), burst_sent,
             total_checked());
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

  initial begin
    int seed;
    seed = 1;
    reset_bench_state();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", noc_period))
      noc_period_ns = noc_period;
    seed_random(seed * 4099 + test_name.len());
    noc_phase = PHASE_GRID_NS * random_below(4);
    ring_phase = PHASE_GRID_NS * random_below(20);
    for (int pair = 0; pair < 2; pair++) begin
      lane_phase_a[pair] = PHASE_GRID_NS * random_below(8);
      lane_phase_b[pair] = PHASE_GRID_NS * random_below(16);
    end
    for (int p = 1; p < 4; p++)
      offer_percent[p] = 60;
    $display("ncb_credit_tb: test %s seed %0d noc_clk %0.3f ns", test_name, seed, noc_period);
    case (test_name)
      "credit_rule": test_credit_rule();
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
