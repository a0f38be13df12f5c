// NoC egress of one port: round-robin over VCs with flits and downstream credit
module noc_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         credit_rst,

  input  logic [7:0]   noc_out_credit,
  output logic         noc_out_valid,
  output logic [127:0] noc_out_data,
  output logic [2:0]   noc_out_vc,
  output logic         noc_out_last,

  input  logic [7:0]   not_empty,
  output logic         read_enable,
  output logic [2:0]   read_vc,
  input  logic [127:0] read_data,
  input  logic         read_last,

  output logic         deq_valid,
  output logic [2:0]   deq_vc
);

  logic [7:0] credit_in;
  logic [7:0] credit_ready;
  logic [7:0] eligible;
  logic [2:0] last_vc;
  logic       pick_valid;
  logic [2:0] pick_vc;
  logic       land_valid;
  logic [2:0] land_vc;

  // Downstream credits are cleared by the NoC reset alone and keep counting
  // through the port's reset handshake, because the downstream NoC grants
  // them only once after its own reset.
  always_ff @(posedge clk) begin
    if (credit_rst) begin
      credit_in <= 8'd0;
    end else begin
      credit_in <= noc_out_credit;
    end
  end

  // downstream credit counters
  for (genvar vc = 0; vc < 8; vc++) begin : g_vc
    logic [7:0] credits;
    logic [7:0] credits_in;
    logic       taken;

    assign taken = read_enable & (read_vc == vc);
    assign credits_in = credits + {7'd0, credit_in[vc]};

    always_ff @(posedge clk) begin
      if (credit_rst) begin
        credits <= 8'd0;
      end else begin
        credits <= credits_in - {7'd0, taken};
      end
    end

    // Kept as a register so that the pick starts from a flop
    always_ff @(posedge clk) begin
      if (credit_rst) begin
        credit_ready[vc] <= 1'b0;
      end else if (taken) begin
        credit_ready[vc] <= credits_in > 8'd1;
      end else begin
        credit_ready[vc] <= credits_in != 8'd0;
      end
    end
  end

  // round-robin pick, starting after the last VC served
  assign eligible = not_empty & credit_ready;

  always_comb begin
    read_enable = 1'b0;
    read_vc = last_vc;
    for (int step = 8; step >= 1; step--) begin
      if (eligible[3'(last_vc + step)]) begin
        read_enable = 1'b1;
        read_vc = 3'(last_vc + step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_vc <= 3'd7;
    end else if (read_enable) begin
      last_vc <= read_vc;
    end
  end

  // read, landing and flit registers at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      land_valid <= 1'b0;
      noc_out_valid <= 1'b0;
    end else begin
      pick_valid <= read_enable;
      land_valid <= pick_valid;
      noc_out_valid <= land_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_vc <= read_vc;
    land_vc <= pick_vc;
    noc_out_data <= read_data;
    noc_out_vc <= land_vc;
    noc_out_last <= read_last;
  end

  // dequeue pulse, one cycle behind the flit
  always_ff @(posedge clk) begin
    if (rst) begin
      deq_valid <= 1'b0;
    end else begin
      deq_valid <= noc_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    deq_vc <= noc_out_vc;
  end

endmodule
