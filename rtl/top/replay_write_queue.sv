// One-entry write holder in front of one replay bank
module replay_write_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_enable,
  input  logic         flush,

  input  logic         push,
  input  logic [8:0]   push_seq,
  input  logic [127:0] push_data,
  input  logic         pop,

  output logic         pending,
  output logic         must_write,
  output logic [8:0]   head_seq,
  output logic [127:0] head_data
);

  logic         waited;
  logic         load_clock;
  logic [127:0] head_data_inverted;

  // Consecutive flits alternate banks, so the next push to this bank comes two
  // cycles after the last one at the earliest. A held flit may therefore give
  // way to one packer read, and must be written in its second cycle.
  assign must_write = pending & waited;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pending <= 1'b0;
      waited <= 1'b0;
    end else if (push) begin
      pending <= 1'b1;
      waited <= 1'b0;
    end else if (pop) begin
      pending <= 1'b0;
      waited <= 1'b0;
    end else begin
      waited <= pending;
    end
  end

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_enable),
    .gated_clk  (load_clock)
  );

  // The data is held inverted. The kit's flops have only an inverted output,
  // so this takes the inverter off both the ingress register and the SRAM
  // input for every bit.
  always_ff @(posedge load_clock) begin
    head_seq <= push_seq;
    head_data_inverted <= ~push_data;
  end

  assign head_data = ~head_data_inverted;

endmodule
