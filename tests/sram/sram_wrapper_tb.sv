// Wrapper test of both SRAM kinds: overwrite, read-back and reads during a write
module sram_wrapper_tb;

  logic clk = 1'b0;
  int   failures = 0;

  always #5 clk = ~clk;

  // single-port wrapper
  logic         sp_enable = 1'b0;
  logic         sp_write_enable = 1'b0;
  logic [7:0]   sp_address = '0;
  logic [127:0] sp_write_data = '0;
  logic [127:0] sp_read_data;

  sram_sp_256x128 u_single_port (
    .clk         (clk),
    .test_enable (1'b0),
    .enable      (sp_enable),
    .write_enable(sp_write_enable),
    .address     (sp_address),
    .write_data  (sp_write_data),
    .read_data   (sp_read_data)
  );

  // two-port wrapper
  logic        tp_write_enable = 1'b0;
  logic [6:0]  tp_write_address = '0;
  logic [63:0] tp_write_data = '0;
  logic        tp_read_enable = 1'b0;
  logic [6:0]  tp_read_address = '0;
  logic [63:0] tp_read_data;

  sram_tp_128x64 u_two_port (
    .clk          (clk),
    .test_enable  (1'b0),
    .write_enable (tp_write_enable),
    .write_address(tp_write_address),
    .write_data   (tp_write_data),
    .read_enable  (tp_read_enable),
    .read_address (tp_read_address),
    .read_data    (tp_read_data)
  );

  // rising edges at each macro clock pin
  int sp_edges = 0;
  int tp_write_edges = 0;
  int tp_read_edges = 0;

  always @(posedge u_single_port.u_macro.clk) sp_edges++;
  always @(posedge u_two_port.u_macro.wclk) tp_write_edges++;
  always @(posedge u_two_port.u_macro.rclk) tp_read_edges++;

  task automatic check_edges(input string name, input int actual, input int expected);
    if (actual != expected) begin
      $display("FAIL %s: %0d clock edges, expected %0d", name, actual, expected);
      failures++;
    end else begin
      $display("ok   %s", name);
    end
  endtask

  // Inputs change half a cycle away from the rising edge
  task automatic sp_cycle(input logic enable, input logic write_enable, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    sp_enable = enable;
    sp_write_enable = write_enable;
    sp_address = address;
    sp_write_data = data;
    @(posedge clk);
    #1;
    sp_enable = 1'b0;
    sp_write_enable = 1'b0;
  endtask

  task automatic tp_cycle(input logic write_enable, input logic [6:0] write_address, input logic [63:0] data,
                          input logic read_enable, input logic [6:0] read_address);
    @(negedge clk);
    tp_write_enable = write_enable;
    tp_write_address = write_address;
    tp_write_data = data;
    tp_read_enable = read_enable;
    tp_read_address = read_address;
    @(posedge clk);
    #1;
    tp_write_enable = 1'b0;
    tp_read_enable = 1'b0;
  endtask

  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected);
    if (actual !== expected) begin
      $display("FAIL %s: read %h, expected %h", name, actual, expected);
      failures++;
    end else begin
      $display("ok   %s", name);
    end
  endtask

  localparam logic [127:0] SP_FIRST = {32'hF0F0F0F0, 32'h12345678, 32'hFFFF0000, 32'h0000FFFF};
  localparam logic [127:0] SP_SECOND = {32'h0F0F0F0F, 32'h87654321, 32'h0000FFFF, 32'hFFFF0000};
  localparam logic [127:0] SP_OTHER = {4{32'hA5A55A5A}};
  localparam logic [63:0] TP_FIRST = 64'hF0F0_1234_FFFF_0000;
  localparam logic [63:0] TP_SECOND = 64'h0F0F_4321_0000_FFFF;
  localparam logic [63:0] TP_THIRD = 64'h5555_AAAA_3C3C_C3C3;
  localparam logic [63:0] TP_OTHER = 64'h0123_4567_89AB_CDEF;

  initial begin
    repeat (2) @(posedge clk);

    // single port: one address written twice, then read back
    sp_cycle(1'b1, 1'b1, 8'h5A, SP_FIRST);
    sp_cycle(1'b1, 1'b1, 8'h5A, SP_SECOND);
    sp_cycle(1'b1, 1'b1, 8'hA5, SP_OTHER);
    sp_cycle(1'b1, 1'b0, 8'h5A, '0);
    check("single port, second write replaces the first", sp_read_data, SP_SECOND);
    sp_cycle(1'b1, 1'b0, 8'hA5, '0);
    check("single port, other address", sp_read_data, SP_OTHER);

    // single port: a write cycle shows the old word and leaves the output held after it
    sp_cycle(1'b1, 1'b1, 8'h5A, SP_FIRST);
    check("single port, read during a write gives the old word", sp_read_data, SP_SECOND);
    sp_cycle(1'b0, 1'b0, 8'h00, '0);
    check("single port, output held while disabled", sp_read_data, SP_SECOND);
    sp_cycle(1'b1, 1'b0, 8'h5A, '0);
    check("single port, read after the write", sp_read_data, SP_FIRST);

    // two port: one address written twice, then read back
    tp_cycle(1'b1, 7'h33, TP_FIRST, 1'b0, 7'h00);
    tp_cycle(1'b1, 7'h33, TP_SECOND, 1'b0, 7'h00);
    tp_cycle(1'b1, 7'h4C, TP_OTHER, 1'b0, 7'h00);
    tp_cycle(1'b0, 7'h00, '0, 1'b1, 7'h33);
    check("two port, second write replaces the first", {64'd0, tp_read_data}, {64'd0, TP_SECOND});

    // two port: read of the address being written gives the old word
    tp_cycle(1'b1, 7'h33, TP_THIRD, 1'b1, 7'h33);
    check("two port, read during a write of that address gives the old word", {64'd0, tp_read_data}, {64'd0, TP_SECOND});
    tp_cycle(1'b1, 7'h33, TP_FIRST, 1'b1, 7'h4C);
    check("two port, read of another address during a write", {64'd0, tp_read_data}, {64'd0, TP_OTHER});
    tp_cycle(1'b0, 7'h00, '0, 1'b1, 7'h33);
    check("two port, read after the writes", {64'd0, tp_read_data}, {64'd0, TP_FIRST});
    tp_cycle(1'b0, 7'h00, '0, 1'b0, 7'h00);
    check("two port, output held while read is disabled", {64'd0, tp_read_data}, {64'd0, TP_FIRST});

    // clock pins gated by their own enables
    sp_edges = 0;
    repeat (5) sp_cycle(1'b0, 1'b0, 8'h00, '0);
    check_edges("single port, no clock edge while disabled", sp_edges, 0);
    check("single port, output held over idle cycles", sp_read_data, SP_FIRST);
    sp_cycle(1'b1, 1'b0, 8'hA5, '0);
    check_edges("single port, one clock edge for one read", sp_edges, 1);
    check("single port, read in the cycle after an idle stretch", sp_read_data, SP_OTHER);
    sp_cycle(1'b1, 1'b1, 8'h11, SP_FIRST);
    sp_cycle(1'b1, 1'b1, 8'h12, SP_SECOND);
    sp_cycle(1'b1, 1'b0, 8'h11, '0);
    check("single port, first of two back-to-back writes", sp_read_data, SP_FIRST);
    sp_cycle(1'b1, 1'b0, 8'h12, '0);
    check("single port, second of two back-to-back writes", sp_read_data, SP_SECOND);
    check_edges("single port, one clock edge per access", sp_edges, 5);

    tp_write_edges = 0;
    tp_read_edges = 0;
    repeat (5) tp_cycle(1'b0, 7'h00, '0, 1'b0, 7'h00);
    check_edges("two port, no write clock edge while disabled", tp_write_edges, 0);
    check_edges("two port, no read clock edge while disabled", tp_read_edges, 0);
    check("two port, output held over idle cycles", {64'd0, tp_read_data}, {64'd0, TP_FIRST});
    tp_cycle(1'b1, 7'h10, TP_SECOND, 1'b0, 7'h00);
    tp_cycle(1'b1, 7'h11, TP_THIRD, 1'b0, 7'h00);
    check_edges("two port, write clock only for writes", tp_write_edges, 2);
    check_edges("two port, no read clock during writes alone", tp_read_edges, 0);
    check("two port, output held through writes", {64'd0, tp_read_data}, {64'd0, TP_FIRST});
    tp_cycle(1'b0, 7'h00, '0, 1'b1, 7'h10);
    check("two port, read in the cycle after back-to-back writes", {64'd0, tp_read_data}, {64'd0, TP_SECOND});
    tp_cycle(1'b0, 7'h00, '0, 1'b0, 7'h00);
    tp_cycle(1'b0, 7'h00, '0, 1'b1, 7'h11);
    check("two port, read in the cycle after an idle cycle", {64'd0, tp_read_data}, {64'd0, TP_THIRD});
    check_edges("two port, read clock only for reads", tp_read_edges, 2);

    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "%0d checks failed", failures);
    end
  end

endmodule
