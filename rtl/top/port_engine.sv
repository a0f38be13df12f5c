// NoC engine of one port, reset by the NoC reset or the partition's port_rst
module port_engine (
  input  logic         clk,
  input  logic         noc_reset,
  input  logic         port_rst,
  input  logic         scan_enable,

  input  logic         noc_in_valid,
  input  logic [127:0] noc_in_data,
  input  logic [2:0]   noc_in_vc,
  input  logic         noc_in_last,
  output logic [7:0]   noc_in_credit,

  output logic         noc_out_valid,
  output logic [127:0] noc_out_data,
  output logic [2:0]   noc_out_vc,
  output logic         noc_out_last,
  input  logic [7:0]   noc_out_credit,

  input  logic         link_up,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_restart,
  input  logic [1:0]   rx_count,
  input  logic [383:0] rx_data,
  input  logic [8:0]   rx_vc,
  input  logic [2:0]   rx_last,
  input  logic [9:0]   rx_ack,
  input  logic [47:0]  rx_credit,
  input  logic [1:0]   rx_epoch,
  input  logic [1:0]   replay_epoch,
  input  logic [9:0]   replay_seq,
  input  logic         replay_restart,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [1:0]   tx_count,
  output logic [383:0] tx_data,
  output logic [8:0]   tx_vc,
  output logic [2:0]   tx_last,
  output logic [9:0]   tx_seq,
  output logic [1:0]   tx_epoch,
  output logic         deq_valid,
  output logic [2:0]   deq_vc,

  output logic         ingress_overflow
);

  logic         rst;
  logic         port_reset;
  logic [7:0]   credit_held;
  logic [7:0]   spend;
  logic [9:0]   ack_seq;
  logic [9:0]   next_seq;
  logic         write_valid;
  logic [9:0]   write_seq;
  logic [127:0] write_data;
  logic [2:0]   write_vc;
  logic         write_last;
  logic [1:0]   epoch;
  logic         rewind;
  logic [9:0]   rewind_seq;
  logic         restart;
  logic         hold;
  logic         entry_valid;
  logic         entry_restart;
  logic [9:0]   entry_ack;
  logic [47:0]  entry_credit;
  logic [1:0]   entry_epoch;
  logic [1:0]   read_enable;
  logic [7:0]   read_address0;
  logic [7:0]   read_address1;
  logic [1:0]   read_blocked;
  logic [127:0] read_data0;
  logic [127:0] read_data1;
  logic [3:0]   read_side0;
  logic [3:0]   read_side1;
  logic [9:0]   written_seq;
  logic [7:0]   rx_not_empty;
  logic         egress_read;
  logic [2:0]   egress_vc;
  logic [127:0] egress_data;
  logic         egress_last;

  // engine reset
  // The NoC reset also acts without the register, so that the NoC outputs are
  // low by the fourth edge after noc_rst_n falls (three synchronizer stages
  // and the output register).
  always_ff @(posedge clk) begin
    port_reset <= noc_reset | port_rst;
  end

  assign rst = noc_reset | port_reset;

  noc_ingress u_ingress (
    .clk         (clk),
    .rst         (rst),
    .noc_in_valid(noc_in_valid),
    .noc_in_data (noc_in_data),
    .noc_in_vc   (noc_in_vc),
    .noc_in_last (noc_in_last),
    .credit_held (credit_held),
    .ack_seq     (ack_seq),
    .restart     (restart),
    .write_valid (write_valid),
    .write_seq   (write_seq),
    .write_data  (write_data),
    .write_vc    (write_vc),
    .write_last  (write_last),
    .spend       (spend),
    .next_seq    (next_seq),
    .overflow    (ingress_overflow)
  );

  noc_credit u_credit (
    .clk          (clk),
    .rst          (rst),
    .link_up      (link_up),
    .spend        (spend),
    .entry_valid  (entry_valid),
    .restart      (restart),
    .entry_credit (entry_credit),
    .noc_in_credit(noc_in_credit),
    .credit_held  (credit_held)
  );

  retry_exec u_retry (
    .clk           (clk),
    .rst           (rst),
    .replay_epoch  (replay_epoch),
    .replay_seq    (replay_seq),
    .replay_restart(replay_restart),
    .entry_valid   (entry_valid),
    .entry_restart (entry_restart),
    .entry_ack     (entry_ack),
    .entry_epoch   (entry_epoch),
    .next_seq      (next_seq),
    .epoch         (epoch),
    .rewind        (rewind),
    .rewind_seq    (rewind_seq),
    .restart       (restart),
    .hold          (hold),
    .ack_seq       (ack_seq)
  );

  replay_buffer u_replay (
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (scan_enable),
    .flush        (restart),
    .write_valid  (write_valid),
    .write_seq    (write_seq),
    .write_data   (write_data),
    .write_vc     (write_vc),
    .write_last   (write_last),
    .next_seq     (next_seq),
    .read_enable  (read_enable),
    .read_address0(read_address0),
    .read_address1(read_address1),
    .read_blocked (read_blocked),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .read_side0   (read_side0),
    .read_side1   (read_side1),
    .written_seq  (written_seq)
  );

  link_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (scan_enable),
    .rewind       (rewind),
    .rewind_seq   (rewind_seq),
    .restart      (restart),
    .hold         (hold),
    .epoch        (epoch),
    .written_seq  (written_seq),
    .ack_seq      (ack_seq),
    .read_enable  (read_enable),
    .read_address0(read_address0),
    .read_address1(read_address1),
    .read_blocked (read_blocked),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .read_side0   (read_side0),
    .read_side1   (read_side1),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_count     (tx_count),
    .tx_data      (tx_data),
    .tx_vc        (tx_vc),
    .tx_last      (tx_last),
    .tx_seq       (tx_seq),
    .tx_epoch     (tx_epoch)
  );

  rx_buffer u_rx (
    .clk          (clk),
    .rst          (rst),
    .scan_enable  (scan_enable),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_restart   (rx_restart),
    .rx_count     (rx_count),
    .rx_data      (rx_data),
    .rx_vc        (rx_vc),
    .rx_last      (rx_last),
    .rx_ack       (rx_ack),
    .rx_credit    (rx_credit),
    .rx_epoch     (rx_epoch),
    .entry_valid  (entry_valid),
    .entry_restart(entry_restart),
    .entry_ack    (entry_ack),
    .entry_credit (entry_credit),
    .entry_epoch  (entry_epoch),
    .not_empty    (rx_not_empty),
    .read_enable  (egress_read),
    .read_vc      (egress_vc),
    .read_data    (egress_data),
    .read_last    (egress_last)
  );

  noc_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .credit_rst    (noc_reset),
    .noc_out_credit(noc_out_credit),
    .noc_out_valid (noc_out_valid),
    .noc_out_data  (noc_out_data),
    .noc_out_vc    (noc_out_vc),
    .noc_out_last  (noc_out_last),
    .not_empty     (rx_not_empty),
    .read_enable   (egress_read),
    .read_vc       (egress_vc),
    .read_data     (egress_data),
    .read_last     (egress_last),
    .deq_valid     (deq_valid),
    .deq_vc        (deq_vc)
  );

endmodule
