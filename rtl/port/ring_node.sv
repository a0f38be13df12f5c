// Register ring node.
// Every ring word is registered once, so a word spends one ring_clk cycle in
// the node. A read or write header with hops 0 is executed here and turned
// into its response, and a request with more hops passes with hops less one.
// The register address is registered from the header, so that the read data
// is ready to replace the data word in the following cycle.
module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic       data_next;
  logic       taken_read;
  logic       taken_write;
  logic [1:0] op;
  logic [2:0] hops;
  logic       header;
  logic       request;
  logic       take;

  assign op      = in_data[15:14];
  assign hops    = in_data[13:11];
  assign header  = in_valid & ~data_next;
  assign request = header & ~op[1];
  assign take    = request & (hops == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid      <= 1'b0;
      out_data       <= '0;
      data_next      <= 1'b0;
      taken_read     <= 1'b0;
      taken_write    <= 1'b0;
      reg_write      <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
    end else begin
      out_valid <= in_valid;
      reg_write <= 1'b0;

      if (in_valid) begin
        data_next <= ~data_next;
      end

      // Header word
      if (header) begin
        taken_read  <= take & ~op[0];
        taken_write <= take & op[0];
        if (take) begin
          out_data    <= {1'b1, in_data[14:0]};
          reg_address <= in_data[7:0];
        end else if (request) begin
          out_data <= {op, hops - 3'd1, in_data[10:0]};
        end else begin
          out_data <= in_data;
        end
      end else begin
        // Data word
        if (in_valid && taken_read) begin
          out_data <= reg_read_data;
        end else begin
          out_data <= in_data;
        end
        if (in_valid && taken_write) begin
          reg_write      <= 1'b1;
          reg_write_data <= in_data;
        end
        if (in_valid) begin
          taken_read  <= 1'b0;
          taken_write <= 1'b0;
        end
      end
    end
  end

endmodule
