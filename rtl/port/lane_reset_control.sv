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
  logic link_stop;
  logic relock_held;

  sync_cell u_sync_enable (
    .clk      (lane_clk),
    .data_in  (link_enable),
    .data_out (link_enable_seen)
  );

  always_ff @(posedge lane_clk) begin
    link_stop   <= ~link_enable_seen | switch_busy;
    relock_held <= relock;
  end

  // The lane reset and the switch flag bypass the register here. The TX
  // lanes must be at 0 by the fourth edge after the lane reset pin falls, and
  // from the first edge of the new source after a clock switch, so that no
  // flit is finished on the other clock.
  assign phy_reset   = lane_reset | switch_busy | link_stop;
  assign align_reset = phy_reset | relock_held;

endmodule
