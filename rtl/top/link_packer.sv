// Link packer of one port: builds TX FIFO entries of up to three flits.
// A build starts when the entry register is free and flits are waiting. Each
// cycle it reads the next flit and, if that bank is free too, the one after,
// and the slots land straight from the bank outputs into the entry register.
// After a rewind the first build stops at two flits, read in one cycle, so the
// replayed link flit is packed one cycle after that read.
module link_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

  input  logic         rewind,
  input  logic [9:0]   rewind_seq,
  input  logic         restart,
  input  logic         hold,
  input  logic [1:0]   epoch,
  input  logic [9:0]   written_seq,
  input  logic [9:0]   ack_seq,

  output logic [1:0]   read_enable,
  output logic [7:0]   read_address0,
  output logic [7:0]   read_address1,
  input  logic [1:0]   read_blocked,
  input  logic [127:0] read_data0,
  input  logic [127:0] read_data1,
  input  logic [3:0]   read_side0,
  input  logic [3:0]   read_side1,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [1:0]   tx_count,
  output logic [383:0] tx_data,
  output logic [8:0]   tx_vc,
  output logic [2:0]   tx_last,
  output logic [9:0]   tx_seq,
  output logic [1:0]   tx_epoch
);

  logic [9:0] read_seq;
  logic       after_rewind;
  logic [9:0] waiting;
  logic [1:0] build_size;
  logic       entry_valid;
  logic       entry_free;
  logic       flush;
  logic       build_active;
  logic [9:0] build_seq;
  logic [1:0] build_slot;
  logic [1:0] build_left;
  logic [9:0] step_seq;
  logic [8:0] step_next_seq;
  logic [1:0] step_slot;
  logic [1:0] step_left;
  logic       step_first;
  logic       step_second;
  logic [1:0] step_count;
  logic       build_start;
  logic       read_go;
  logic [2:0] first_slot_mask;
  logic [2:0] second_slot_mask;
  logic [2:0] bank0_slot_next;
  logic [2:0] bank1_slot_next;
  logic       land_valid;
  logic       land_first;
  logic       land_last;
  logic [2:0] land_bank0_slot;
  logic [2:0] land_bank1_slot;
  logic [2:0] slot_load;
  logic [2:0] slot_clock;

  // TX FIFO write
  assign flush = rewind | restart;
  assign tx_valid = entry_valid & tx_ready & ~hold & ~flush;
  assign entry_free = ~entry_valid | tx_valid;
  assign tx_epoch = epoch;

  // flits waiting in the banks
  assign waiting = written_seq - read_seq;

  always_comb begin
    if (waiting >= 10'd3 && !after_rewind) begin
      build_size = 2'd3;
    end else if (waiting >= 10'd2) begin
      build_size = 2'd2;
    end else begin
      build_size = waiting[1:0];
    end
  end

  // next read step, of a new build or of the one in progress
  always_comb begin
    if (build_active) begin
      step_seq = build_seq;
      step_slot = build_slot;
      step_left = build_left;
    end else begin
      step_seq = read_seq;
      step_slot = 2'd0;
      step_left = build_size;
    end
  end

  assign step_next_seq = step_seq[8:0] + 9'd1;
  assign step_first = ~read_blocked[step_seq[0]];
  assign step_second = step_first & (step_left != 2'd1) & ~read_blocked[step_next_seq[0]];
  assign step_count = step_second ? 2'd2 : 2'd1;

  // An ack that passes the read pointer moves it up, because the flits
  // behind the ack are free and may already be overwritten by ingress.
  logic [9:0] ack_lead;
  logic       ack_ahead;

  assign ack_lead = ack_seq - read_seq;
  assign ack_ahead = ~build_active & ~land_valid & (ack_lead != 10'd0) & (ack_lead < 10'd512);

  assign build_start = ~build_active & ~land_valid & entry_free & (build_size != 2'd0) & ~hold & ~flush & step_first & ~ack_ahead;
  assign read_go = (build_active & ~flush & step_first) | build_start;

  // bank reads
  assign first_slot_mask = 3'b001 << step_slot;
  assign second_slot_mask = step_second ? 3'b010 << step_slot : 3'b000;
  assign bank0_slot_next = step_seq[0] ? second_slot_mask : first_slot_mask;
  assign bank1_slot_next = step_seq[0] ? first_slot_mask : second_slot_mask;

  always_comb begin
    read_enable = 2'b00;
    if (read_go) begin
      read_enable[step_seq[0]] = 1'b1;
      read_enable[step_next_seq[0]] = step_second;
    end
  end

  assign read_address0 = step_seq[0] ? step_next_seq[8:1] : step_seq[8:1];
  assign read_address1 = step_seq[8:1];

  // read pointer and build state
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_seq <= 10'd0;
      after_rewind <= 1'b0;
    end else if (rewind) begin
      read_seq <= rewind_seq;
      after_rewind <= 1'b1;
    end else if (ack_ahead) begin
      read_seq <= ack_seq;
    end else if (build_start) begin
      read_seq <= read_seq + {8'd0, build_size};
      after_rewind <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      build_active <= 1'b0;
    end else if (read_go) begin
      build_active <= step_left != step_count;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      build_seq <= step_seq + {8'd0, step_count};
      build_slot <= step_slot + step_count;
      build_left <= step_left - step_count;
    end
  end

  // landing
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    land_first <= build_start;
    land_last <= step_left == step_count;
    land_bank0_slot <= bank0_slot_next;
    land_bank1_slot <= bank1_slot_next;
  end

  // entry register
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= 1'b0;
    end else if (land_valid && land_last) begin
      entry_valid <= 1'b1;
    end else if (tx_valid) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (build_start) begin
      tx_count <= build_size;
      tx_seq <= read_seq;
    end
  end

  // The first landing of a build loads every slot, so slots that no bank
  // fills are cleared to zero. Slots are held inverted, because the kit's
  // flops have only an inverted output. In synthesis of the top this saved
  // about 600 cells.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic [127:0] data_inverted;
    logic [2:0]   vc_inverted;
    logic         last_inverted;

    assign slot_load[slot] = land_valid & (land_first | land_bank0_slot[slot] | land_bank1_slot[slot]);

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (slot_load[slot]),
      .test_enable(scan_enable),
      .gated_clk  (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      data_inverted <= ~(({128{land_bank0_slot[slot]}} & read_data0) | ({128{land_bank1_slot[slot]}} & read_data1));
      vc_inverted <= ~(({3{land_bank0_slot[slot]}} & read_side0[3:1]) | ({3{land_bank1_slot[slot]}} & read_side1[3:1]));
      last_inverted <= ~((land_bank0_slot[slot] & read_side0[0]) | (land_bank1_slot[slot] & read_side1[0]));
    end

    assign tx_data[128*slot +: 128] = ~data_inverted;
    assign tx_vc[3*slot +: 3] = ~vc_inverted;
    assign tx_last[slot] = ~last_inverted;
  end

endmodule
