// Two-port 128 x 64 SRAM on one clock, read data one cycle after the address
module sram_tp_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Each clock pin of the macro is gated by its own port's enable, because
  // the pins draw their energy on every edge, enabled or not.
  clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
