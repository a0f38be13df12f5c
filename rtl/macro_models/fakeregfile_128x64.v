// Behavioral model of the 128 x 64 two-port register file macro
module fakeregfile_128x64 (
  input rclk,
  input wclk,
  input ren_in,
  input wen_in,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // A mask bit of 1 writes that bit, a 0 keeps the stored bit
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // With both clocks on one edge, a read of the address being written returns
  // the old word. rdata_out holds its value while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
