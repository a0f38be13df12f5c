// Reset synchronizer, three stages on the domain's clock
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Assertion also waits for the clock, because the kit's scan flops have no
  // asynchronous reset. A reset must therefore last three cycles of the clock.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst = stage3;

endmodule
