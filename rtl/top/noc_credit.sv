// Tunneled NoC credits of one port, per VC
module noc_credit (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,

  input  logic [7:0]  spend,
  input  logic        entry_valid,
  input  logic        restart,
  input  logic [47:0] entry_credit,

  output logic [7:0]  noc_in_credit,
  output logic [7:0]  credit_held
);

  logic [7:0] grant;
  logic [7:0] granted_last;

  for (genvar vc = 0; vc < 8; vc++) begin : g_vc
    logic [5:0] held;
    logic [5:0] spendable;
    logic [7:0] grantable;
    logic [5:0] dequeued;
    logic [5:0] count;
    logic [5:0] increase;
    logic [5:0] held_after_spend;

    assign count = entry_credit[6*vc +: 6];
    assign increase = count - dequeued;
    assign held_after_spend = held - {5'd0, spend[vc]};
    assign credit_held[vc] = spendable != 6'd0;

    // grantable is a two's complement count
    assign grant[vc] = link_up & ~grantable[7] & (grantable != 8'd0) & ~restart;

    // held by the upstream NoC
    always_ff @(posedge clk) begin
      if (rst) begin
        held <= 6'd0;
      end else begin
        held <= held_after_spend + {5'd0, grant[vc]};
      end
    end

    // A grant on the pins in cycle c pays for a flit on the pins from cycle
    // c+1, which ingress checks in cycle c+2. A flit sampled at the grant's
    // launch edge or the next one must not see it, so a grant counts here two
    // edges after its launch.
    always_ff @(posedge clk) begin
      if (rst) begin
        spendable <= 6'd0;
      end else begin
        spendable <= spendable - {5'd0, spend[vc]} + {5'd0, granted_last[vc]};
      end
    end

    // A restart sets the grantable count to the far end's free slots less the
    // credits held upstream, which can go negative.
    always_ff @(posedge clk) begin
      if (rst) begin
        grantable <= 8'd0;
        dequeued <= 6'd0;
      end else if (restart) begin
        grantable <= {2'b00, count} - {2'b00, held_after_spend};
        dequeued <= 6'd0;
      end else if (entry_valid) begin
        grantable <= grantable + {2'b00, increase} - {7'd0, grant[vc]};
        dequeued <= count;
      end else begin
        grantable <= grantable - {7'd0, grant[vc]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_in_credit <= 8'd0;
      granted_last <= 8'd0;
    end else begin
      noc_in_credit <= grant;
      granted_last <= noc_in_credit;
    end
  end

endmodule
