// Rinkite-NCB top level: clock roots, the ring's top node, four partitions and their NoC engines
module ncb_top (
  input  logic         noc_clk,
  input  logic         noc_rst_n,

  input  logic         p0_noc_in_valid,
  input  logic [127:0] p0_noc_in_data,
  input  logic [2:0]   p0_noc_in_vc,
  input  logic         p0_noc_in_last,
  output logic [7:0]   p0_noc_in_credit,
  output logic         p0_noc_out_valid,
  output logic [127:0] p0_noc_out_data,
  output logic [2:0]   p0_noc_out_vc,
  output logic         p0_noc_out_last,
  input  logic [7:0]   p0_noc_out_credit,
  input  logic         p0_lane_clk_a,
  input  logic         p0_lane_clk_b,
  input  logic         p0_lane_rst_n,
  input  logic [255:0] p0_lane_rx_data,
  output logic [255:0] p0_lane_tx_data,

  input  logic         p1_noc_in_valid,
  input  logic [127:0] p1_noc_in_data,
  input  logic [2:0]   p1_noc_in_vc,
  input  logic         p1_noc_in_last,
  output logic [7:0]   p1_noc_in_credit,
  output logic         p1_noc_out_valid,
  output logic [127:0] p1_noc_out_data,
  output logic [2:0]   p1_noc_out_vc,
  output logic         p1_noc_out_last,
  input  logic [7:0]   p1_noc_out_credit,
  input  logic         p1_lane_clk_a,
  input  logic         p1_lane_clk_b,
  input  logic         p1_lane_rst_n,
  input  logic [255:0] p1_lane_rx_data,
  output logic [255:0] p1_lane_tx_data,

  input  logic         p2_noc_in_valid,
  input  logic [127:0] p2_noc_in_data,
  input  logic [2:0]   p2_noc_in_vc,
  input  logic         p2_noc_in_last,
  output logic [7:0]   p2_noc_in_credit,
  output logic         p2_noc_out_valid,
  output logic [127:0] p2_noc_out_data,
  output logic [2:0]   p2_noc_out_vc,
  output logic         p2_noc_out_last,
  input  logic [7:0]   p2_noc_out_credit,
  input  logic         p2_lane_clk_a,
  input  logic         p2_lane_clk_b,
  input  logic         p2_lane_rst_n,
  input  logic [255:0] p2_lane_rx_data,
  output logic [255:0] p2_lane_tx_data,

  input  logic         p3_noc_in_valid,
  input  logic [127:0] p3_noc_in_data,
  input  logic [2:0]   p3_noc_in_vc,
  input  logic         p3_noc_in_last,
  output logic [7:0]   p3_noc_in_credit,
  output logic         p3_noc_out_valid,
  output logic [127:0] p3_noc_out_data,
  output logic [2:0]   p3_noc_out_vc,
  output logic         p3_noc_out_last,
  input  logic [7:0]   p3_noc_out_credit,
  input  logic         p3_lane_clk_a,
  input  logic         p3_lane_clk_b,
  input  logic         p3_lane_rst_n,
  input  logic [255:0] p3_lane_rx_data,
  output logic [255:0] p3_lane_tx_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  logic              noc_clock;
  logic              ring_clock;
  logic              noc_reset;
  logic              ring_reset;
  logic              reg_write;
  logic [7:0]        reg_address;
  logic [15:0]       reg_write_data;
  logic [15:0]       reg_read_data;
  logic [4:0]        ring_valid;
  logic [4:0][15:0]  ring_data;
  logic [3:0]        port_rst;
  logic [3:0]        link_up;
  logic [3:0]        ingress_overflow;
  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0]        rx_restart;
  logic [3:0][1:0]   rx_count;
  logic [3:0][383:0] rx_data;
  logic [3:0][8:0]   rx_vc;
  logic [3:0][2:0]   rx_last;
  logic [3:0][9:0]   rx_ack;
  logic [3:0][47:0]  rx_credit;
  logic [3:0][1:0]   rx_epoch;
  logic [3:0][1:0]   replay_epoch;
  logic [3:0][9:0]   replay_seq;
  logic [3:0]        replay_restart;
  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  logic [3:0][1:0]   tx_count;
  logic [3:0][383:0] tx_data;
  logic [3:0][8:0]   tx_vc;
  logic [3:0][2:0]   tx_last;
  logic [3:0][9:0]   tx_seq;
  logic [3:0][1:0]   tx_epoch;
  logic [3:0]        deq_valid;
  logic [3:0][2:0]   deq_vc;

  // clock roots
  clock_mux u_noc_clock_mux (
    .clk0   (noc_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(noc_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(ring_clock)
  );

  // reset synchronizers
  reset_sync u_noc_reset_sync (
    .clk  (noc_clock),
    .rst_n(noc_rst_n),
    .rst  (noc_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk  (ring_clock),
    .rst_n(ring_rst_n),
    .rst  (ring_reset)
  );

  // register ring, top node first
  ring_node u_ring_node (
    .clk           (ring_clock),
    .rst           (ring_reset),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_valid[0]),
    .out_data      (ring_data[0]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  top_registers u_top_registers (
    .clk             (ring_clock),
    .rst             (ring_reset),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .link_up         (link_up),
    .port_rst        (port_rst),
    .ingress_overflow(ingress_overflow)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // The top's own chains are stitched in the layout flow
  assign scan_out[11:0] = 12'd0;

  // port 0
  ncb_port u_port0 (
    .lane_clk_a    (p0_lane_clk_a),
    .lane_clk_b    (p0_lane_clk_b),
    .lane_rst_n    (p0_lane_rst_n),
    .lane_rx_data  (p0_lane_rx_data),
    .lane_tx_data  (p0_lane_tx_data),
    .noc_clk       (noc_clock),
    .noc_rst_n     (noc_rst_n),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:12]),
    .scan_out      (scan_out[19:12]),
    .port_rst      (port_rst[0]),
    .link_up       (link_up[0]),
    .rx_valid      (rx_valid[0]),
    .rx_ready      (rx_ready[0]),
    .rx_restart    (rx_restart[0]),
    .rx_count      (rx_count[0]),
    .rx_data       (rx_data[0]),
    .rx_vc         (rx_vc[0]),
    .rx_last       (rx_last[0]),
    .rx_ack        (rx_ack[0]),
    .rx_credit     (rx_credit[0]),
    .rx_epoch      (rx_epoch[0]),
    .replay_epoch  (replay_epoch[0]),
    .replay_seq    (replay_seq[0]),
    .replay_restart(replay_restart[0]),
    .tx_valid      (tx_valid[0]),
    .tx_ready      (tx_ready[0]),
    .tx_count      (tx_count[0]),
    .tx_data       (tx_data[0]),
    .tx_vc         (tx_vc[0]),
    .tx_last       (tx_last[0]),
    .tx_seq        (tx_seq[0]),
    .tx_epoch      (tx_epoch[0]),
    .deq_valid     (deq_valid[0]),
    .deq_vc        (deq_vc[0])
  );

  port_engine u_engine0 (
    .clk             (noc_clock),
    .noc_reset       (noc_reset),
    .port_rst        (port_rst[0]),
    .scan_enable     (scan_en),
    .noc_in_valid    (p0_noc_in_valid),
    .noc_in_data     (p0_noc_in_data),
    .noc_in_vc       (p0_noc_in_vc),
    .noc_in_last     (p0_noc_in_last),
    .noc_in_credit   (p0_noc_in_credit),
    .noc_out_valid   (p0_noc_out_valid),
    .noc_out_data    (p0_noc_out_data),
    .noc_out_vc      (p0_noc_out_vc),
    .noc_out_last    (p0_noc_out_last),
    .noc_out_credit  (p0_noc_out_credit),
    .link_up         (link_up[0]),
    .rx_valid        (rx_valid[0]),
    .rx_ready        (rx_ready[0]),
    .rx_restart      (rx_restart[0]),
    .rx_count        (rx_count[0]),
    .rx_data         (rx_data[0]),
    .rx_vc           (rx_vc[0]),
    .rx_last         (rx_last[0]),
    .rx_ack          (rx_ack[0]),
    .rx_credit       (rx_credit[0]),
    .rx_epoch        (rx_epoch[0]),
    .replay_epoch    (replay_epoch[0]),
    .replay_seq      (replay_seq[0]),
    .replay_restart  (replay_restart[0]),
    .tx_valid        (tx_valid[0]),
    .tx_ready        (tx_ready[0]),
    .tx_count        (tx_count[0]),
    .tx_data         (tx_data[0]),
    .tx_vc           (tx_vc[0]),
    .tx_last         (tx_last[0]),
    .tx_seq          (tx_seq[0]),
    .tx_epoch        (tx_epoch[0]),
    .deq_valid       (deq_valid[0]),
    .deq_vc          (deq_vc[0]),
    .ingress_overflow(ingress_overflow[0])
  );

  // port 1
  ncb_port u_port1 (
    .lane_clk_a    (p1_lane_clk_a),
    .lane_clk_b    (p1_lane_clk_b),
    .lane_rst_n    (p1_lane_rst_n),
    .lane_rx_data  (p1_lane_rx_data),
    .lane_tx_data  (p1_lane_tx_data),
    .noc_clk       (noc_clock),
    .noc_rst_n     (noc_rst_n),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:20]),
    .scan_out      (scan_out[27:20]),
    .port_rst      (port_rst[1]),
    .link_up       (link_up[1]),
    .rx_valid      (rx_valid[1]),
    .rx_ready      (rx_ready[1]),
    .rx_restart    (rx_restart[1]),
    .rx_count      (rx_count[1]),
    .rx_data       (rx_data[1]),
    .rx_vc         (rx_vc[1]),
    .rx_last       (rx_last[1]),
    .rx_ack        (rx_ack[1]),
    .rx_credit     (rx_credit[1]),
    .rx_epoch      (rx_epoch[1]),
    .replay_epoch  (replay_epoch[1]),
    .replay_seq    (replay_seq[1]),
    .replay_restart(replay_restart[1]),
    .tx_valid      (tx_valid[1]),
    .tx_ready      (tx_ready[1]),
    .tx_count      (tx_count[1]),
    .tx_data       (tx_data[1]),
    .tx_vc         (tx_vc[1]),
    .tx_last       (tx_last[1]),
    .tx_seq        (tx_seq[1]),
    .tx_epoch      (tx_epoch[1]),
    .deq_valid     (deq_valid[1]),
    .deq_vc        (deq_vc[1])
  );

  port_engine u_engine1 (
    .clk             (noc_clock),
    .noc_reset       (noc_reset),
    .port_rst        (port_rst[1]),
    .scan_enable     (scan_en),
    .noc_in_valid    (p1_noc_in_valid),
    .noc_in_data     (p1_noc_in_data),
    .noc_in_vc       (p1_noc_in_vc),
    .noc_in_last     (p1_noc_in_last),
    .noc_in_credit   (p1_noc_in_credit),
    .noc_out_valid   (p1_noc_out_valid),
    .noc_out_data    (p1_noc_out_data),
    .noc_out_vc      (p1_noc_out_vc),
    .noc_out_last    (p1_noc_out_last),
    .noc_out_credit  (p1_noc_out_credit),
    .link_up         (link_up[1]),
    .rx_valid        (rx_valid[1]),
    .rx_ready        (rx_ready[1]),
    .rx_restart      (rx_restart[1]),
    .rx_count        (rx_count[1]),
    .rx_data         (rx_data[1]),
    .rx_vc           (rx_vc[1]),
    .rx_last         (rx_last[1]),
    .rx_ack          (rx_ack[1]),
    .rx_credit       (rx_credit[1]),
    .rx_epoch        (rx_epoch[1]),
    .replay_epoch    (replay_epoch[1]),
    .replay_seq      (replay_seq[1]),
    .replay_restart  (replay_restart[1]),
    .tx_valid        (tx_valid[1]),
    .tx_ready        (tx_ready[1]),
    .tx_count        (tx_count[1]),
    .tx_data         (tx_data[1]),
    .tx_vc           (tx_vc[1]),
    .tx_last         (tx_last[1]),
    .tx_seq          (tx_seq[1]),
    .tx_epoch        (tx_epoch[1]),
    .deq_valid       (deq_valid[1]),
    .deq_vc          (deq_vc[1]),
    .ingress_overflow(ingress_overflow[1])
  );

  // port 2
  ncb_port u_port2 (
    .lane_clk_a    (p2_lane_clk_a),
    .lane_clk_b    (p2_lane_clk_b),
    .lane_rst_n    (p2_lane_rst_n),
    .lane_rx_data  (p2_lane_rx_data),
    .lane_tx_data  (p2_lane_tx_data),
    .noc_clk       (noc_clock),
    .noc_rst_n     (noc_rst_n),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:28]),
    .scan_out      (scan_out[35:28]),
    .port_rst      (port_rst[2]),
    .link_up       (link_up[2]),
    .rx_valid      (rx_valid[2]),
    .rx_ready      (rx_ready[2]),
    .rx_restart    (rx_restart[2]),
    .rx_count      (rx_count[2]),
    .rx_data       (rx_data[2]),
    .rx_vc         (rx_vc[2]),
    .rx_last       (rx_last[2]),
    .rx_ack        (rx_ack[2]),
    .rx_credit     (rx_credit[2]),
    .rx_epoch      (rx_epoch[2]),
    .replay_epoch  (replay_epoch[2]),
    .replay_seq    (replay_seq[2]),
    .replay_restart(replay_restart[2]),
    .tx_valid      (tx_valid[2]),
    .tx_ready      (tx_ready[2]),
    .tx_count      (tx_count[2]),
    .tx_data       (tx_data[2]),
    .tx_vc         (tx_vc[2]),
    .tx_last       (tx_last[2]),
    .tx_seq        (tx_seq[2]),
    .tx_epoch      (tx_epoch[2]),
    .deq_valid     (deq_valid[2]),
    .deq_vc        (deq_vc[2])
  );

  port_engine u_engine2 (
    .clk             (noc_clock),
    .noc_reset       (noc_reset),
    .port_rst        (port_rst[2]),
    .scan_enable     (scan_en),
    .noc_in_valid    (p2_noc_in_valid),
    .noc_in_data     (p2_noc_in_data),
    .noc_in_vc       (p2_noc_in_vc),
    .noc_in_last     (p2_noc_in_last),
    .noc_in_credit   (p2_noc_in_credit),
    .noc_out_valid   (p2_noc_out_valid),
    .noc_out_data    (p2_noc_out_data),
    .noc_out_vc      (p2_noc_out_vc),
    .noc_out_last    (p2_noc_out_last),
    .noc_out_credit  (p2_noc_out_credit),
    .link_up         (link_up[2]),
    .rx_valid        (rx_valid[2]),
    .rx_ready        (rx_ready[2]),
    .rx_restart      (rx_restart[2]),
    .rx_count        (rx_count[2]),
    .rx_data         (rx_data[2]),
    .rx_vc           (rx_vc[2]),
    .rx_last         (rx_last[2]),
    .rx_ack          (rx_ack[2]),
    .rx_credit       (rx_credit[2]),
    .rx_epoch        (rx_epoch[2]),
    .replay_epoch    (replay_epoch[2]),
    .replay_seq      (replay_seq[2]),
    .replay_restart  (replay_restart[2]),
    .tx_valid        (tx_valid[2]),
    .tx_ready        (tx_ready[2]),
    .tx_count        (tx_count[2]),
    .tx_data         (tx_data[2]),
    .tx_vc           (tx_vc[2]),
    .tx_last         (tx_last[2]),
    .tx_seq          (tx_seq[2]),
    .tx_epoch        (tx_epoch[2]),
    .deq_valid       (deq_valid[2]),
    .deq_vc          (deq_vc[2]),
    .ingress_overflow(ingress_overflow[2])
  );

  // port 3
  ncb_port u_port3 (
    .lane_clk_a    (p3_lane_clk_a),
    .lane_clk_b    (p3_lane_clk_b),
    .lane_rst_n    (p3_lane_rst_n),
    .lane_rx_data  (p3_lane_rx_data),
    .lane_tx_data  (p3_lane_tx_data),
    .noc_clk       (noc_clock),
    .noc_rst_n     (noc_rst_n),
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data (ring_data[4]),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[43:36]),
    .scan_out      (scan_out[43:36]),
    .port_rst      (port_rst[3]),
    .link_up       (link_up[3]),
    .rx_valid      (rx_valid[3]),
    .rx_ready      (rx_ready[3]),
    .rx_restart    (rx_restart[3]),
    .rx_count      (rx_count[3]),
    .rx_data       (rx_data[3]),
    .rx_vc         (rx_vc[3]),
    .rx_last       (rx_last[3]),
    .rx_ack        (rx_ack[3]),
    .rx_credit     (rx_credit[3]),
    .rx_epoch      (rx_epoch[3]),
    .replay_epoch  (replay_epoch[3]),
    .replay_seq    (replay_seq[3]),
    .replay_restart(replay_restart[3]),
    .tx_valid      (tx_valid[3]),
    .tx_ready      (tx_ready[3]),
    .tx_count      (tx_count[3]),
    .tx_data       (tx_data[3]),
    .tx_vc         (tx_vc[3]),
    .tx_last       (tx_last[3]),
    .tx_seq        (tx_seq[3]),
    .tx_epoch      (tx_epoch[3]),
    .deq_valid     (deq_valid[3]),
    .deq_vc        (deq_vc[3])
  );

  port_engine u_engine3 (
    .clk             (noc_clock),
    .noc_reset       (noc_reset),
    .port_rst        (port_rst[3]),
    .scan_enable     (scan_en),
    .noc_in_valid    (p3_noc_in_valid),
    .noc_in_data     (p3_noc_in_data),
    .noc_in_vc       (p3_noc_in_vc),
    .noc_in_last     (p3_noc_in_last),
    .noc_in_credit   (p3_noc_in_credit),
    .noc_out_valid   (p3_noc_out_valid),
    .noc_out_data    (p3_noc_out_data),
    .noc_out_vc      (p3_noc_out_vc),
    .noc_out_last    (p3_noc_out_last),
    .noc_out_credit  (p3_noc_out_credit),
    .link_up         (link_up[3]),
    .rx_valid        (rx_valid[3]),
    .rx_ready        (rx_ready[3]),
    .rx_restart      (rx_restart[3]),
    .rx_count        (rx_count[3]),
    .rx_data         (rx_data[3]),
    .rx_vc           (rx_vc[3]),
    .rx_last         (rx_last[3]),
    .rx_ack          (rx_ack[3]),
    .rx_credit       (rx_credit[3]),
    .rx_epoch        (rx_epoch[3]),
    .replay_epoch    (replay_epoch[3]),
    .replay_seq      (replay_seq[3]),
    .replay_restart  (replay_restart[3]),
    .tx_valid        (tx_valid[3]),
    .tx_ready        (tx_ready[3]),
    .tx_count        (tx_count[3]),
    .tx_data         (tx_data[3]),
    .tx_vc           (tx_vc[3]),
    .tx_last         (tx_last[3]),
    .tx_seq          (tx_seq[3]),
    .tx_epoch        (tx_epoch[3]),
    .deq_valid       (deq_valid[3]),
    .deq_vc          (deq_vc[3]),
    .ingress_overflow(ingress_overflow[3])
  );

endmodule
