// Replay request crossing, lane_clk to noc_clk
module replay_request_sync (
  input  logic       noc_clk,
  input  logic       noc_clear,

  input  logic [1:0] lane_epoch,
  input  logic [9:0] lane_seq,
  input  logic       lane_restart,

  output logic [1:0] replay_epoch,
  output logic [9:0] replay_seq,
  output logic       replay_restart
);

  logic [1:0] epoch_seen;

  sync_cell #(.WIDTH(2)) u_sync_epoch (
    .clk      (noc_clk),
    .data_in  (lane_epoch),
    .data_out (epoch_seen)
  );

  // lane_seq and lane_restart are sampled without a synchronizer. The lane
  // side changes them only together with the Gray epoch and then holds them
  // for at least eight lane_clk cycles, so they are settled once the epoch
  // has passed the synchronizer.
  always_ff @(posedge noc_clk) begin
    if (noc_clear) begin
      replay_epoch   <= '0;
      replay_seq     <= '0;
      replay_restart <= 1'b0;
    end else if (epoch_seen != replay_epoch) begin
      replay_epoch   <= epoch_seen;
      replay_seq     <= lane_seq;
      replay_restart <= lane_restart;
    end
  end

endmodule
