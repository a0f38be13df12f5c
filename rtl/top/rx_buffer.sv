// Receive buffer of one port: 32 flits per VC in four two-port SRAMs.
// The RX FIFO head is taken in place, one slot per cycle into a register, and
// popped in the cycle of its last slot. VCs 0 to 3 use one pair of SRAMs and
// VCs 4 to 7 the other, each pair holding the low and high halves of a flit.
// The last bits sit in clock-gated flops beside them, one cycle behind.
module rx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,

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

  output logic         entry_valid,
  output logic         entry_restart,
  output logic [9:0]   entry_ack,
  output logic [47:0]  entry_credit,
  output logic [1:0]   entry_epoch,

  output logic [7:0]   not_empty,
  input  logic         read_enable,
  input  logic [2:0]   read_vc,
  output logic [127:0] read_data,
  output logic         read_last
);

  logic [1:0]   slot;
  logic [2:0]   slot_vc;
  logic [127:0] slot_data;
  logic         slot_last;
  logic         slot_take;
  logic         last_slot;
  logic         pop;
  logic         write_valid;
  logic [2:0]   write_vc;
  logic [127:0] write_data;
  logic         write_last;
  logic         data_clock;
  logic [5:0]   write_pointer [8];
  logic [5:0]   read_pointer [8];
  logic [6:0]   write_address;
  logic         read_issue;
  logic         read_pair;
  logic [6:0]   read_address;
  logic [7:0]   read_index;
  logic         land_pair;
  logic [7:0]   land_index;
  logic [63:0]  pair_read_data [2][2];
  logic         side_write_valid;
  logic [7:0]   side_write_index;
  logic         side_write_bit;
  logic [255:0] side_last;

  // slot sequencing
  always_comb begin
    case (slot)
      2'd1: begin
        slot_vc = rx_vc[5:3];
        slot_data = rx_data[255:128];
        slot_last = rx_last[1];
      end
      2'd2: begin
        slot_vc = rx_vc[8:6];
        slot_data = rx_data[383:256];
        slot_last = rx_last[2];
      end
      default: begin
        slot_vc = rx_vc[2:0];
        slot_data = rx_data[127:0];
        slot_last = rx_last[0];
      end
    endcase
  end

  assign slot_take = ~rst & rx_valid & ~rx_restart & (slot < rx_count);
  assign last_slot = rx_restart | (rx_count == 2'd0) | (slot == rx_count - 2'd1);
  assign pop = ~rst & rx_valid & last_slot;
  assign rx_ready = pop;

  always_ff @(posedge clk) begin
    if (rst || pop) begin
      slot <= 2'd0;
    end else if (slot_take) begin
      slot <= slot + 2'd1;
    end
  end

  // header fields of the popped entry
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_restart <= rx_restart;
      entry_ack <= rx_ack;
      entry_credit <= rx_credit;
      entry_epoch <= rx_epoch;
    end
  end

  // slot register ahead of the SRAM write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    write_vc <= slot_vc;
    write_last <= slot_last;
  end

  clock_gate u_data_clock_gate (
    .clk        (clk),
    .enable     (slot_take),
    .test_enable(scan_enable),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= slot_data;
  end

  // per-VC rings
  for (genvar vc = 0; vc < 8; vc++) begin : g_vc
    logic       written;
    logic       taken;
    logic [5:0] occupancy;

    assign written = write_valid & (write_vc == vc);
    assign taken = read_enable & (read_vc == vc);
    assign occupancy = write_pointer[vc] - read_pointer[vc] + {5'd0, written};

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[vc] <= 6'd0;
      end else if (written) begin
        write_pointer[vc] <= write_pointer[vc] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer[vc] <= 6'd0;
      end else if (taken) begin
        read_pointer[vc] <= read_pointer[vc] + 6'd1;
      end
    end

    // Kept as a register so that the egress pick starts from a flop
    always_ff @(posedge clk) begin
      if (rst) begin
        not_empty[vc] <= 1'b0;
      end else if (taken) begin
        not_empty[vc] <= occupancy > 6'd1;
      end else begin
        not_empty[vc] <= occupancy != 6'd0;
      end
    end
  end

  assign write_address = {write_vc[1:0], write_pointer[write_vc][4:0]};

  // read address register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_pair <= read_vc[2];
      read_address <= {read_vc[1:0], read_pointer[read_vc][4:0]};
      read_index <= {read_vc, read_pointer[read_vc][4:0]};
    end
  end

  // SRAM pairs
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_tp_128x64 u_sram (
        .clk          (clk),
        .test_enable  (scan_enable),
        .write_enable (write_valid & (write_vc[2] == pair[0])),
        .write_address(write_address),
        .write_data   (write_data[64*half +: 64]),
        .read_enable  (read_issue & (read_pair == pair[0])),
        .read_address (read_address),
        .read_data    (pair_read_data[pair][half])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      land_pair <= read_pair;
      land_index <= read_index;
    end
  end

  assign read_data = {pair_read_data[land_pair][1], pair_read_data[land_pair][0]};
  assign read_last = side_last[land_index];

  // last bits
  always_ff @(posedge clk) begin
    if (rst) begin
      side_write_valid <= 1'b0;
    end else begin
      side_write_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_write_index <= {write_vc, write_pointer[write_vc][4:0]};
    side_write_bit <= write_last;
  end
  for (genvar entry = 0; entry < 256; entry++) begin : g_side
    logic entry_clock;
    logic stored;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (side_write_valid & (side_write_index == entry[7:0])),
      .test_enable(scan_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= side_write_bit;
    end

    assign side_last[entry] = stored;
  end

endmodule
