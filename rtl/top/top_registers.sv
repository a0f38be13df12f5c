// Registers of the top's ring node: ID, SCRATCH and NOC_STATUS
module top_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  input  logic [3:0]  link_up,
  input  logic [3:0]  port_rst,
  input  logic [3:0]  ingress_overflow
);

  logic [15:0] scratch;
  logic [11:0] noc_status;

  // status from noc_clk
  sync_cell #(
    .WIDTH(12)
  ) u_status_sync (
    .clk     (clk),
    .data_in ({ingress_overflow, port_rst, link_up}),
    .data_out(noc_status)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 16'h0000;
    end else if (reg_write && reg_address == 8'h01) begin
      scratch <= reg_write_data;
    end
  end

  always_comb begin
    case (reg_address)
      8'h00: reg_read_data = 16'h4E54;
      8'h01: reg_read_data = scratch;
      8'h02: reg_read_data = {4'h0, noc_status};
      default: reg_read_data = 16'h0000;
    endcase
  end

endmodule
