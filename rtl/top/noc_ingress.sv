// NoC ingress of one port: pin register, credit check and sequence numbers
module noc_ingress (
  input  logic         clk,
  input  logic         rst,

  input  logic         noc_in_valid,
  input  logic [127:0] noc_in_data,
  input  logic [2:0]   noc_in_vc,
  input  logic         noc_in_last,

  input  logic [7:0]   credit_held,
  input  logic [9:0]   ack_seq,
  input  logic         restart,

  output logic         write_valid,
  output logic [9:0]   write_seq,
  output logic [127:0] write_data,
  output logic [2:0]   write_vc,
  output logic         write_last,
  output logic [7:0]   spend,
  output logic [9:0]   next_seq,
  output logic         overflow
);

  logic         flit_valid;
  logic [127:0] flit_data;
  logic [2:0]   flit_vc;
  logic         flit_last;
  logic [9:0]   window_used;
  logic         window_full;
  logic         has_credit;

  // pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= noc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_data <= noc_in_data;
    flit_vc <= noc_in_vc;
    flit_last <= noc_in_last;
  end

  // credit and window check
  assign window_used = next_seq - ack_seq;
  assign window_full = window_used == 10'd512;
  assign has_credit = credit_held[flit_vc];

  // A flit in the cycle of a restart is dropped with the rest of the replay
  // buffer, but its credit is still spent because the upstream NoC spent it.
  assign write_valid = flit_valid & has_credit & ~window_full & ~restart;
  assign write_seq = next_seq;
  assign write_data = flit_data;
  assign write_vc = flit_vc;
  assign write_last = flit_last;

  always_comb begin
    spend = 8'd0;
    spend[flit_vc] = flit_valid & has_credit;
  end

  // sequence numbers
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      next_seq <= 10'd0;
    end else if (write_valid) begin
      next_seq <= next_seq + 10'd1;
    end
  end

  // sticky overflow
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (flit_valid && (!has_credit || window_full)) begin
      overflow <= 1'b1;
    end
  end

endmodule
