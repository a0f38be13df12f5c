// Replay buffer of one port: 512 sent flits in two banks, banked on seq[0].
// Each ingress flit is held in a one-entry queue of its bank and written in the
// next cycle in which the packer does not read that bank, at the latest one
// cycle later. The VC and last bits of every flit sit beside the banks in
// clock-gated flops, one row per pair of flits, written one cycle after the
// odd flit of the pair has entered.
module replay_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic         flush,

  input  logic         write_valid,
  input  logic [9:0]   write_seq,
  input  logic [127:0] write_data,
  input  logic [2:0]   write_vc,
  input  logic         write_last,
  input  logic [9:0]   next_seq,

  input  logic [1:0]   read_enable,
  input  logic [7:0]   read_address0,
  input  logic [7:0]   read_address1,

  output logic [1:0]   read_blocked,
  output logic [127:0] read_data0,
  output logic [127:0] read_data1,
  output logic [3:0]   read_side0,
  output logic [3:0]   read_side1,
  output logic [9:0]   written_seq
);

  logic [1:0]       queue_push;
  logic [1:0]       queue_pop;
  logic [1:0]       queue_pending;
  logic [1:0]       queue_must_write;
  logic [8:0]       queue_head_seq [2];
  logic [127:0]     queue_head_data [2];
  logic [9:0]       head_seq0;
  logic [9:0]       head_seq1;
  logic [9:0]       head_distance;
  logic [7:0]       bank_address [2];
  logic [127:0]     bank_read_data [2];
  logic [7:0]       land_address0;
  logic [7:0]       land_address1;
  logic             side_write_valid;
  logic [8:0]       side_write_seq;
  logic [3:0]       side_write_bits;
  logic             even_waiting;
  logic [7:0]       even_row;
  logic [3:0]       even_bits;
  logic [255:0][3:0] side_bank0;
  logic [255:0][3:0] side_bank1;

  assign read_blocked = queue_must_write;

  // write queues and banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign queue_push[bank] = write_valid & (write_seq[0] == bank[0]);
    assign queue_pop[bank] = queue_pending[bank] & ~read_enable[bank];

    replay_write_queue u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_enable(scan_enable),
      .flush      (flush),
      .push       (queue_push[bank]),
      .push_seq   (write_seq[9:1]),
      .push_data  (write_data),
      .pop        (queue_pop[bank]),
      .pending    (queue_pending[bank]),
      .must_write (queue_must_write[bank]),
      .head_seq   (queue_head_seq[bank]),
      .head_data  (queue_head_data[bank])
    );

    assign bank_address[bank] = read_enable[bank] ? (bank == 0 ? read_address0 : read_address1) : queue_head_seq[bank][7:0];

    sram_sp_256x128 u_sram (
      .clk         (clk),
      .test_enable (scan_enable),
      .enable      (read_enable[bank] | queue_pop[bank]),
      .write_enable(queue_pop[bank]),
      .address     (bank_address[bank]),
      .write_data  (queue_head_data[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  assign read_data0 = bank_read_data[0];
  assign read_data1 = bank_read_data[1];

  // first flit not yet in a bank
  assign head_seq0 = {queue_head_seq[0], 1'b0};
  assign head_seq1 = {queue_head_seq[1], 1'b1};
  assign head_distance = head_seq1 - head_seq0;

  always_comb begin
    if (queue_pending[0] && queue_pending[1]) begin
      written_seq = (head_distance >= 10'd512) ? head_seq1 : head_seq0;
    end else if (queue_pending[0]) begin
      written_seq = head_seq0;
    end else if (queue_pending[1]) begin
      written_seq = head_seq1;
    end else begin
      written_seq = next_seq;
    end
  end

  // side array write, one cycle after ingress
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      side_write_valid <= 1'b0;
    end else begin
      side_write_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_write_seq <= write_seq[8:0];
    side_write_bits <= {write_vc, write_last};
  end

  // Sequence numbers are handed out in order from an even one, so an even
  // flit waits here for its odd partner and both are written into one row
  // under one clock gate. Reads of the waiting flit take it from here.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      even_waiting <= 1'b0;
    end else if (side_write_valid) begin
      even_waiting <= ~side_write_seq[0];
    end
  end

  always_ff @(posedge clk) begin
    if (side_write_valid && !side_write_seq[0]) begin
      even_row <= side_write_seq[8:1];
      even_bits <= side_write_bits;
    end
  end

  for (genvar entry = 0; entry < 256; entry++) begin : g_side
    logic       row_clock;
    logic [3:0] bits0;
    logic [3:0] bits1;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (side_write_valid & (side_write_seq == {entry[7:0], 1'b1})),
      .test_enable(scan_enable),
      .gated_clk  (row_clock)
    );

    always_ff @(posedge row_clock) begin
      bits0 <= even_bits;
      bits1 <= side_write_bits;
    end

    assign side_bank0[entry] = bits0;
    assign side_bank1[entry] = bits1;
  end

  // side array read, aligned with the bank output
  always_ff @(posedge clk) begin
    if (read_enable[0]) begin
      land_address0 <= read_address0;
    end
    if (read_enable[1]) begin
      land_address1 <= read_address1;
    end
  end

  assign read_side0 = (even_waiting && land_address0 == even_row) ? even_bits : side_bank0[land_address0];
  assign read_side1 = side_bank1[land_address1];

endmodule
