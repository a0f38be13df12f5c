// Dequeue counts per VC, from noc_clk into lane_clk
module credit_sync (
  input  logic        noc_clk,
  input  logic        noc_clear,
  input  logic        deq_valid,
  input  logic [2:0]  deq_vc,

  input  logic        lane_clk,
  input  logic        lane_clear,
  output logic [47:0] dequeued
);

  // Dequeue pulse register, one bit per VC
  logic [7:0] deq_hit;

  always_ff @(posedge noc_clk) begin
    for (int vc = 0; vc < 8; vc++) begin
      deq_hit[vc] <= deq_valid & (deq_vc == 3'(vc));
    end
  end

  // Cumulative counters, binary and Gray
  logic [7:0][5:0] count;
  logic [7:0][5:0] count_gray;
  logic [7:0][5:0] count_next;

  always_comb begin
    for (int vc = 0; vc < 8; vc++) begin
      count_next[vc] = count[vc] + 6'd1;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (noc_clear) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      for (int vc = 0; vc < 8; vc++) begin
        if (deq_hit[vc]) begin
          count[vc]      <= count_next[vc];
          count_gray[vc] <= count_next[vc] ^ (count_next[vc] >> 1);
        end
      end
    end
  end

  // Lane side
  logic [7:0][5:0] gray_seen;

  sync_cell #(.WIDTH(48)) u_sync_count (
    .clk      (lane_clk),
    .data_in  (count_gray),
    .data_out (gray_seen)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_clear) begin
      dequeued <= '0;
    end else begin
      for (int vc = 0; vc < 8; vc++) begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
          dequeued[6*vc + bit_index] <= ^(gray_seen[vc] >> bit_index);
        end
      end
    end
  end

endmodule
