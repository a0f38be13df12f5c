// Glitch-free lane clock switch between lane_clk_a and lane_clk_b.
// Each branch has an enable flop in its own source domain, and the ICG latch
// turns that enable into whole clock pulses. A branch is enabled only once the
// other one is known closed, either because a falling edge of its source has
// loaded the 0 into its ICG latch or because the stopped-source release has
// closed its AND gate. The ring domain releases a source after 16 ring_clk
// cycles without activity and keeps its branch closed until it runs again.
module lane_clock_switch (
  input  logic lane_clk_a,
  input  logic lane_clk_b,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,

  input  logic ring_clk,
  input  logic ring_reset,
  input  logic rate,

  output logic lane_clk,
  output logic switch_busy,

  output logic status_use_b,
  output logic status_enable_a,
  output logic status_enable_b,
  output logic status_stopped_a,
  output logic status_stopped_b
);

  logic clk_a;
  logic clk_b;
  logic enable_a;
  logic enable_b;
  logic live_a;
  logic live_b;
  logic release_a;
  logic release_b;

  // Test muxes ahead of the switch
  clock_mux u_test_mux_a (
    .clk0    (lane_clk_a),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_a)
  );

  clock_mux u_test_mux_b (
    .clk0    (lane_clk_b),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_b)
  );

  // Branch a enable
  logic rate_in_a;
  logic live_b_in_a;
  logic release_a_stage1;
  logic release_a_stage2;

  // The release flops sit on a ring_clk scan chain. In test mode they carry
  // shift data, so their clears are held off there, or shifting would close
  // both branches and stop the lane chains.
  logic clear_a;
  logic clear_b;

  assign clear_a = release_a & ~test_mode;
  assign clear_b = release_b & ~test_mode;

  sync_cell #(.WIDTH(2)) u_sync_a (
    .clk      (clk_a),
    .data_in  ({live_b, rate}),
    .data_out ({live_b_in_a, rate_in_a})
  );

  always_ff @(posedge clk_a or posedge clear_a) begin
    if (clear_a) begin
      release_a_stage1 <= 1'b1;
      release_a_stage2 <= 1'b1;
    end else begin
      release_a_stage1 <= 1'b0;
      release_a_stage2 <= release_a_stage1;
    end
  end

  always_ff @(posedge clk_a or posedge release_a_stage2) begin
    if (release_a_stage2) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= ~rate_in_a & ~live_b_in_a;
    end
  end

  // live_a follows enable_a on the falling edge, as the ICG latch does. When
  // clk_a stops high at the edge that cleared enable_a, the latch still holds
  // 1, so live_a stays set until the release closes the AND gate.
  always_ff @(negedge clk_a or posedge release_a_stage2) begin
    if (release_a_stage2) begin
      live_a <= 1'b0;
    end else begin
      live_a <= enable_a;
    end
  end

  // Branch b enable
  logic rate_in_b;
  logic live_a_in_b;
  logic release_b_stage1;
  logic release_b_stage2;

  sync_cell #(.WIDTH(2)) u_sync_b (
    .clk      (clk_b),
    .data_in  ({live_a, rate}),
    .data_out ({live_a_in_b, rate_in_b})
  );

  always_ff @(posedge clk_b or posedge clear_b) begin
    if (clear_b) begin
      release_b_stage1 <= 1'b1;
      release_b_stage2 <= 1'b1;
    end else begin
      release_b_stage1 <= 1'b0;
      release_b_stage2 <= release_b_stage1;
    end
  end

  always_ff @(posedge clk_b or posedge release_b_stage2) begin
    if (release_b_stage2) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= rate_in_b & ~live_a_in_b;
    end
  end

  always_ff @(negedge clk_b or posedge release_b_stage2) begin
    if (release_b_stage2) begin
      live_b <= 1'b0;
    end else begin
      live_b <= enable_b;
    end
  end

  // Gating and merge
  logic gated_a;
  logic gated_b;
  logic open_a;
  logic open_b;
  logic branch_a;
  logic branch_b;

  clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (scan_en),
    .gated_clk   (gated_a)
  );

  clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (scan_en),
    .gated_clk   (gated_b)
  );

  assign open_a = ~release_a_stage2;
  assign open_b = ~release_b_stage2;

  AND2x2_ASAP7_75t_R u_open_a (
    .A (gated_a),
    .B (open_a),
    .Y (branch_a)
  );

  AND2x2_ASAP7_75t_R u_open_b (
    .A (gated_b),
    .B (open_b),
    .Y (branch_b)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (branch_a),
    .B (branch_b),
    .Y (lane_clk)
  );

  // Source activity counters
  // The ring domain watches bit 2, which changes every fourth source cycle,
  // so that even lane_clk_a at 500 MHz is sampled at least once per level
  // by ring_clk at 200 MHz.
  logic [2:0] activity_a;
  logic [2:0] activity_b;

  always_ff @(posedge clk_a or posedge ring_reset) begin
    if (ring_reset) begin
      activity_a <= '0;
    end else begin
      activity_a <= activity_a + 3'd1;
    end
  end

  always_ff @(posedge clk_b or posedge ring_reset) begin
    if (ring_reset) begin
      activity_b <= '0;
    end else begin
      activity_b <= activity_b + 3'd1;
    end
  end

  // Stopped-source release
  logic       activity_a_ring;
  logic       activity_b_ring;
  logic       activity_a_last;
  logic       activity_b_last;
  logic [4:0] idle_a;
  logic [4:0] idle_b;
  logic       resumed_a;
  logic       resumed_b;
  logic       edge_a;
  logic       edge_b;

  sync_cell #(.WIDTH(2)) u_sync_activity (
    .clk      (ring_clk),
    .data_in  ({activity_b[2], activity_a[2]}),
    .data_out ({activity_b_ring, activity_a_ring})
  );

  assign edge_a = activity_a_ring ^ activity_a_last;
  assign edge_b = activity_b_ring ^ activity_b_last;

  assign status_stopped_a = idle_a[4];
  assign status_stopped_b = idle_b[4];

  // A released branch stays closed for two more activity edges, which is
  // eight source cycles with its enable held at 0, so that the ICG latch
  // holds 0 before the AND gate opens again.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      activity_a_last <= 1'b0;
      activity_b_last <= 1'b0;
      idle_a          <= '0;
      idle_b          <= '0;
      resumed_a       <= 1'b0;
      resumed_b       <= 1'b0;
      release_a       <= 1'b0;
      release_b       <= 1'b0;
    end else begin
      activity_a_last <= activity_a_ring;
      activity_b_last <= activity_b_ring;

      if (edge_a) begin
        idle_a <= '0;
      end else if (!idle_a[4]) begin
        idle_a <= idle_a + 5'd1;
      end

      if (edge_b) begin
        idle_b <= '0;
      end else if (!idle_b[4]) begin
        idle_b <= idle_b + 5'd1;
      end

      if (idle_a[4] && !edge_a) begin
        release_a <= 1'b1;
        resumed_a <= 1'b0;
      end else if (release_a && edge_a) begin
        release_a <= ~resumed_a;
        resumed_a <= 1'b1;
      end

      if (idle_b[4] && !edge_b) begin
        release_b <= 1'b1;
        resumed_b <= 1'b0;
      end else if (release_b && edge_b) begin
        release_b <= ~resumed_b;
        resumed_b <= 1'b1;
      end
    end
  end

  // Enable status into ring_clk
  sync_cell #(.WIDTH(2)) u_sync_status (
    .clk      (ring_clk),
    .data_in  ({enable_b, enable_a}),
    .data_out ({status_enable_b, status_enable_a})
  );

  assign status_use_b = status_enable_b;

  // Switch in progress, seen in lane_clk
  // A change of the source in use counts as well. When the old source has
  // stopped, lane_clk stops with it, and both synchronized bits turn in the
  // same cycle once the new source runs.
  logic rate_in_lane;
  logic use_b_in_lane;
  logic use_b_last;

  sync_cell #(.WIDTH(2)) u_sync_lane (
    .clk      (lane_clk),
    .data_in  ({enable_b, rate}),
    .data_out ({use_b_in_lane, rate_in_lane})
  );

  always_ff @(posedge lane_clk) begin
    use_b_last  <= use_b_in_lane;
    switch_busy <= (rate_in_lane ^ use_b_in_lane) | (use_b_in_lane ^ use_b_last);
  end

endmodule
