// Rinkite-NCB port partition
module ncb_port #(
  parameter int DESKEW_DEPTH = 2
) (
  input  logic         lane_clk_a,
  input  logic         lane_clk_b,
  input  logic         lane_rst_n,
  input  logic [255:0] lane_rx_data,
  output logic [255:0] lane_tx_data,

  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         port_rst,
  output logic         link_up,

  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         rx_restart,
  output logic [1:0]   rx_count,
  output logic [383:0] rx_data,
  output logic [8:0]   rx_vc,
  output logic [2:0]   rx_last,
  output logic [9:0]   rx_ack,
  output logic [47:0]  rx_credit,
  output logic [1:0]   rx_epoch,

  output logic [1:0]   replay_epoch,
  output logic [9:0]   replay_seq,
  output logic         replay_restart,

  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [1:0]   tx_count,
  input  logic [383:0] tx_data,
  input  logic [8:0]   tx_vc,
  input  logic [2:0]   tx_last,
  input  logic [9:0]   tx_seq,
  input  logic [1:0]   tx_epoch,

  input  logic         deq_valid,
  input  logic [2:0]   deq_vc
);

  // Chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // Resets
  logic lane_clk;
  logic lane_reset;
  logic noc_reset;
  logic ring_reset;
  logic phy_reset;
  logic align_reset;
  logic lane_link_reset;
  logic noc_clear;

  reset_sync u_lane_reset (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .rst   (lane_reset)
  );

  reset_sync u_noc_reset (
    .clk   (noc_clk),
    .rst_n (noc_rst_n),
    .rst   (noc_reset)
  );

  reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_reset)
  );

  // Lane clock
  logic rate;
  logic link_enable;
  logic switch_busy;
  logic status_use_b;
  logic status_enable_a;
  logic status_enable_b;
  logic status_stopped_a;
  logic status_stopped_b;

  lane_clock_switch u_clock_switch (
    .lane_clk_a       (lane_clk_a),
    .lane_clk_b       (lane_clk_b),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .rate             (rate),
    .lane_clk         (lane_clk),
    .switch_busy      (switch_busy),
    .status_use_b     (status_use_b),
    .status_enable_a  (status_enable_a),
    .status_enable_b  (status_enable_b),
    .status_stopped_a (status_stopped_a),
    .status_stopped_b (status_stopped_b)
  );

  logic relock;

  lane_reset_control u_lane_reset_control (
    .lane_clk    (lane_clk),
    .lane_reset  (lane_reset),
    .link_enable (link_enable),
    .switch_busy (switch_busy),
    .relock      (relock),
    .phy_reset   (phy_reset),
    .align_reset (align_reset)
  );

  logic lane_link_up;

  noc_reset_handshake u_handshake (
    .noc_clk         (noc_clk),
    .noc_reset       (noc_reset),
    .lane_clk        (lane_clk),
    .lane_link_up    (lane_link_up),
    .noc_clear       (noc_clear),
    .port_rst        (port_rst),
    .link_up         (link_up),
    .lane_link_reset (lane_link_reset)
  );

  // Receive datapath
  logic [255:0] lane_word;
  logic [3:0]   marker;
  logic [3:0]   locked;
  logic [255:0] deskew_word;
  logic         deskew_marker;
  logic         deskewed;
  logic         out_of_range;
  logic         framed;
  logic         flit_valid;
  logic         crc_ok;
  logic [479:0] flit;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_align #(
      .LANE (lane)
    ) u_align (
      .clk    (lane_clk),
      .reset  (align_reset),
      .hold   (lane_link_up),
      .word   (lane_word[64*lane +: 64]),
      .marker (marker[lane]),
      .locked (locked[lane])
    );
  end

  lane_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk          (lane_clk),
    .reset        (align_reset),
    .hold         (lane_link_up),
    .lane_rx_data (lane_rx_data),
    .marker       (marker),
    .locked       (locked),
    .lane_word    (lane_word),
    .word_out     (deskew_word),
    .word_marker  (deskew_marker),
    .deskewed     (deskewed),
    .out_of_range (out_of_range)
  );

  rx_framer u_framer (
    .clk         (lane_clk),
    .reset       (align_reset),
    .hold        (lane_link_up),
    .word        (deskew_word),
    .word_marker (deskew_marker),
    .deskewed    (deskewed),
    .framed      (framed),
    .flit_valid  (flit_valid),
    .crc_ok      (crc_ok),
    .flit        (flit)
  );

  // Link layer
  logic [15:0]  replay_timer;
  logic [47:0]  dequeued;
  logic         sent;
  logic [9:0]   sent_end;
  logic         ready_sent;
  logic [9:0]   expected;
  logic         nak;
  logic [47:0]  base;
  logic         restart;
  logic         restart_number;
  logic         ready;
  logic         restart_seen;
  logic         seen_number;
  logic [47:0]  free;
  logic [1:0]   epoch;
  logic [9:0]   lane_replay_seq;
  logic         lane_replay_restart;
  logic         rx_write;
  logic [458:0] rx_entry;
  logic         crc_error;
  logic         replay_started;
  logic         retrain;

  rx_link u_rx_link (
    .clk            (lane_clk),
    .lane_reset     (lane_reset),
    .phy_reset      (phy_reset),
    .link_reset     (lane_link_reset),
    .flit_valid     (flit_valid),
    .crc_ok         (crc_ok),
    .flit           (flit),
    .lanes_locked   (&locked),
    .deskewed       (deskewed),
    .framed         (framed),
    .replay_timer   (replay_timer),
    .dequeued       (dequeued),
    .sent           (sent),
    .sent_end       (sent_end),
    .ready_sent     (ready_sent),
    .link_up        (lane_link_up),
    .relock         (relock),
    .expected       (expected),
    .nak            (nak),
    .base           (base),
    .restart        (restart),
    .restart_number (restart_number),
    .ready          (ready),
    .restart_seen   (restart_seen),
    .seen_number    (seen_number),
    .free           (free),
    .epoch          (epoch),
    .replay_seq     (lane_replay_seq),
    .replay_restart (lane_replay_restart),
    .rx_write       (rx_write),
    .rx_entry       (rx_entry),
    .crc_error      (crc_error),
    .replay_started (replay_started),
    .retrain        (retrain)
  );

  // RX FIFO, lane to NoC
  logic [458:0] rx_head;

  async_fifo #(
    .WIDTH         (459),
    .HEAD_REGISTER (1'b0)
  ) u_rx_fifo (
    .write_clk    (lane_clk),
    .write_clear  (lane_link_reset),
    .write_block  (1'b0),
    .write_enable (rx_write),
    .write_data   (rx_entry),
    .write_ready  (),
    .read_clk     (noc_clk),
    .read_clear   (noc_clear),
    .read_block   (port_rst),
    .read_pop     (rx_ready),
    .read_valid   (rx_valid),
    .read_data    (rx_head)
  );

  assign {rx_epoch, rx_credit, rx_ack, rx_last, rx_vc, rx_data, rx_count, rx_restart} = rx_head;

  // TX FIFO, NoC to lane
  logic         tx_head_valid;
  logic [409:0] tx_head;
  logic         tx_pop;

  async_fifo #(
    .WIDTH (410)
  ) u_tx_fifo (
    .write_clk    (noc_clk),
    .write_clear  (noc_clear),
    .write_block  (port_rst),
    .write_enable (tx_valid),
    .write_data   ({tx_epoch, tx_seq, tx_last, tx_vc, tx_data, tx_count}),
    .write_ready  (tx_ready),
    .read_clk     (lane_clk),
    .read_clear   (lane_link_reset),
    .read_block   (1'b0),
    .read_pop     (tx_pop),
    .read_valid   (tx_head_valid),
    .read_data    (tx_head)
  );

  // Credits and replay requests
  credit_sync u_credit_sync (
    .noc_clk    (noc_clk),
    .noc_clear  (noc_clear),
    .deq_valid  (deq_valid),
    .deq_vc     (deq_vc),
    .lane_clk   (lane_clk),
    .lane_clear (lane_link_reset),
    .dequeued   (dequeued)
  );

  replay_request_sync u_replay_sync (
    .noc_clk        (noc_clk),
    .noc_clear      (noc_clear),
    .lane_epoch     (epoch),
    .lane_seq       (lane_replay_seq),
    .lane_restart   (lane_replay_restart),
    .replay_epoch   (replay_epoch),
    .replay_seq     (replay_seq),
    .replay_restart (replay_restart)
  );

  // Transmit
  // The NoC reset handshake leaves the TX pipeline running. The link drops
  // to training and the next flit built is a marker, so no flit is cut.
  tx_builder u_tx_builder (
    .clk            (lane_clk),
    .reset          (phy_reset),
    .link_up        (lane_link_up),
    .epoch          (epoch),
    .ack            (expected),
    .nak            (nak),
    .dequeued       (dequeued),
    .base           (base),
    .restart        (restart),
    .restart_number (restart_number),
    .ready          (ready),
    .restart_seen   (restart_seen),
    .seen_number    (seen_number),
    .free           (free),
    .head_valid     (tx_head_valid),
    .head           (tx_head),
    .pop            (tx_pop),
    .sent           (sent),
    .sent_end       (sent_end),
    .ready_sent     (ready_sent),
    .lane_tx_data   (lane_tx_data)
  );

  // Register ring
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_reset),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  port_registers u_registers (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_read_data       (reg_read_data),
    .rate                (rate),
    .link_enable         (link_enable),
    .replay_timer        (replay_timer),
    .status_use_b        (status_use_b),
    .status_enable_a     (status_enable_a),
    .status_enable_b     (status_enable_b),
    .status_stopped_a    (status_stopped_a),
    .status_stopped_b    (status_stopped_b),
    .port_rst            (port_rst),
    .lane_clk            (lane_clk),
    .link_up             (lane_link_up),
    .lanes_locked        (&locked),
    .deskew_out_of_range (out_of_range),
    .crc_error           (crc_error),
    .replay_started      (replay_started),
    .retrain             (retrain)
  );

endmodule
