// Physical-layer reset of the lane domain
module lane_reset_control (
  input  logic lane_clk,
  input  logic lane_reset,
  input  logic link_enable,
  input  logic switch_busy,
  input  logic relock,

  output logic phy_reset,
  output logic align_reset
);

  logic link_enable_seen;

  sync_cell u_sync_enable (
    .clk      (lane_clk),
    .data_in  (link_enable),
    .data_out (link_enable_seen)
  );

  always_ff @(posedge lane_clk) begin
    phy_reset   <= lane_reset | ~link_enable_seen | switch_busy;
    align_reset <= lane_reset | ~link_enable_seen | switch_busy | relock;
  end

endmodule
