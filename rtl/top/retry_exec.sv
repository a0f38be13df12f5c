// Retry control of one port: replay epoch, rewinds, restarts and the ack pointer
module retry_exec (
  input  logic       clk,
  input  logic       rst,

  input  logic [1:0] replay_epoch,
  input  logic [9:0] replay_seq,
  input  logic       replay_restart,

  input  logic       entry_valid,
  input  logic       entry_restart,
  input  logic [9:0] entry_ack,
  input  logic [1:0] entry_epoch,
  input  logic [9:0] next_seq,

  output logic [1:0] epoch,
  output logic       rewind,
  output logic [9:0] rewind_seq,
  output logic       restart,
  output logic       hold,
  output logic [9:0] ack_seq
);

  logic [9:0] ack_advance;
  logic [9:0] ack_limit;

  // Acks come through the RX FIFO and can pass the request's E, whose flits
  // may then already be overwritten, so the rewind starts at the later one.
  logic [9:0] ack_lead;
  logic       ack_beyond;

  assign ack_lead = ack_seq - replay_seq;
  assign ack_beyond = (ack_lead != 10'd0) & (ack_lead < 10'd512);

  assign rewind = ~rst & (replay_epoch != epoch);
  assign rewind_seq = ack_beyond ? ack_seq : replay_seq;
  assign restart = ~rst & entry_valid & entry_restart;

  // epoch and restart hold
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 2'd0;
      hold <= 1'b0;
    end else if (restart) begin
      epoch <= entry_epoch;
      hold <= 1'b0;
    end else if (rewind) begin
      epoch <= replay_epoch;
      hold <= hold | replay_restart;
    end
  end

  // ack pointer, moved only forward and never past the next sequence number
  // Both distances are taken from the new ack and checked against the window
  // alone, so the two subtractions run side by side instead of feeding a
  // third compare, which missed noc_clk.
  assign ack_advance = entry_ack - ack_seq;
  assign ack_limit = next_seq - entry_ack;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      ack_seq <= 10'd0;
    end else if (entry_valid && ack_advance <= 10'd512 && ack_limit < 10'd512) begin
      ack_seq <= entry_ack;
    end
  end

endmodule
