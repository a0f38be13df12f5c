// Four-entry asynchronous FIFO with Gray pointers.
// The write side stores into flops and passes its Gray pointer to the read
// side. With HEAD_REGISTER set the read side preloads the head into an output
// register. Without it the head is read through the pointer mux, so that a pop
// reaches only the pointer and valid flops. write_ready is registered and
// already counts a write made in the same cycle.
module async_fifo #(
  parameter int WIDTH         = 8,
  parameter bit HEAD_REGISTER = 1'b1
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_block,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_block,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [WIDTH-1:0] memory [4];
  logic [2:0]       write_pointer;
  logic [2:0]       write_gray;
  logic [2:0]       read_pointer;
  logic [2:0]       read_gray;

  // Write side
  logic [2:0] read_gray_seen;
  logic [2:0] used;
  logic [3:0] write_slot;
  logic       accept;

  sync_cell #(.WIDTH(3)) u_sync_read (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign used   = write_pointer - gray_to_binary(read_gray_seen);
  assign accept = write_enable & (|write_slot);

  // One-hot enables of the entry at the write pointer, or none while full.
  // They come from a register so that the full flag does not reach every
  // memory flop. The read pointer they count is a cycle older, which only
  // makes them late to see room, and write_ready never allows a write that
  // they would refuse.
  logic [2:0] write_pointer_next;
  logic [3:0] slot_after_write;
  logic [3:0] slot_after_hold;

  assign write_pointer_next = write_pointer + 3'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_after_write[i] = (write_pointer_next[1:0] == 2'(i)) & (used != 3'd3);
      slot_after_hold[i]  = (write_pointer[1:0] == 2'(i)) & (used != 3'd4);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_slot    <= 4'b0001;
    end else if (accept) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      write_slot    <= slot_after_write;
    end else begin
      write_slot <= slot_after_hold;
    end
  end

  // The entry at the write pointer is written in every cycle, valid or not,
  // so that write_enable reaches only the pointer. The reader cannot see that
  // entry until the pointer has moved past it.
  always_ff @(posedge write_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (write_slot[i]) begin
        memory[i] <= write_data;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear || write_block) begin
      write_ready <= 1'b0;
    end else if (write_enable) begin
      write_ready <= used <= 3'd2;
    end else begin
      write_ready <= used <= 3'd3;
    end
  end

  // Read side
  logic [2:0] write_gray_seen;
  logic       empty;
  logic       load;

  sync_cell #(.WIDTH(3)) u_sync_write (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;

  if (HEAD_REGISTER) begin : g_head
    assign load = ~empty & ~read_block & (~read_valid | read_pop);

    always_ff @(posedge read_clk) begin
      if (read_clear) begin
        read_pointer <= '0;
        read_gray    <= '0;
      end else if (load) begin
        read_pointer <= read_pointer + 3'd1;
        read_gray    <= (read_pointer + 3'd1) ^ ((read_pointer + 3'd1) >> 1);
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_clear || read_block) begin
        read_valid <= 1'b0;
      end else if (load) begin
        read_valid <= 1'b1;
      end else if (read_pop) begin
        read_valid <= 1'b0;
      end
    end

    always_ff @(posedge read_clk) begin
      if (load) begin
        read_data <= memory[read_pointer[1:0]];
      end
    end
  end else begin : g_direct
    logic [2:0] read_pointer_next;
    logic [2:0] read_gray_next;
    logic [3:0] read_select;
    logic       more_after_pop;

    assign load              = read_pop & read_valid;
    assign read_pointer_next = read_pointer + 3'd1;
    assign read_gray_next    = read_pointer_next ^ (read_pointer_next >> 1);
    assign more_after_pop    = read_gray_next != write_gray_seen;

    // Read state after a pop and after none
    // Both are built from flops alone and the pop picks one at the end, so
    // that read_pop, a late input from the top, passes few gates to a flop.
    logic [2:0] pointer_if_pop;
    logic [2:0] pointer_if_hold;
    logic [2:0] gray_if_pop;
    logic [2:0] gray_if_hold;
    logic [3:0] select_if_pop;
    logic [3:0] select_if_hold;
    logic       valid_if_pop;
    logic       valid_if_hold;

    always_comb begin
      pointer_if_pop  = read_pointer_next;
      pointer_if_hold = read_pointer;
      gray_if_pop     = read_gray_next;
      gray_if_hold    = read_gray;
      select_if_pop   = {read_select[2:0], read_select[3]};
      select_if_hold  = read_select;
      if (read_clear) begin
        pointer_if_pop  = '0;
        pointer_if_hold = '0;
        gray_if_pop     = '0;
        gray_if_hold    = '0;
        select_if_pop   = 4'b0001;
        select_if_hold  = 4'b0001;
      end
      valid_if_pop  = ~read_clear & ~read_block & more_after_pop;
      valid_if_hold = ~read_clear & ~read_block & ~empty;
    end

    always_ff @(posedge read_clk) begin
      read_pointer <= load ? pointer_if_pop : pointer_if_hold;
      read_gray    <= load ? gray_if_pop : gray_if_hold;
      read_select  <= load ? select_if_pop : select_if_hold;
      read_valid   <= load ? valid_if_pop : valid_if_hold;
    end

    always_comb begin
      read_data = '0;
      for (int i = 0; i < 4; i++) begin
        read_data |= memory[i] & {WIDTH{read_select[i]}};
      end
    end
  end

endmodule
