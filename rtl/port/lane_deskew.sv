// Lane deskew.
// Each lane keeps its last DESKEW_DEPTH words, the newest in the pin
// register. Once all lanes are locked we watch one marker period, take the
// marker event with the smallest spread, and from then on read every lane at
// the distance by which its marker leads the latest lane's, so that the four
// markers leave in the same cycle.
module lane_deskew #(
  parameter int DESKEW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic [255:0] lane_rx_data,
  input  logic [3:0]   marker,
  input  logic [3:0]   locked,

  output logic [255:0] lane_word,
  output logic [255:0] word_out,
  output logic         word_marker,
  output logic         deskewed,
  output logic         out_of_range
);

  // A spread of four words can't be told from one of the other sign, because
  // markers repeat every eight words, so three is the most we take.
  localparam int MAX_SPREAD = DESKEW_DEPTH - 1 < 3 ? DESKEW_DEPTH - 1 : 3;

  logic [DESKEW_DEPTH-1:0][255:0] history;
  logic [DESKEW_DEPTH-1:0][3:0]   marker_history;

  // Pin register and word history
  always_ff @(posedge clk) begin
    history[0] <= lane_rx_data;
    for (int i = 1; i < DESKEW_DEPTH; i++) begin
      history[i] <= history[i - 1];
    end
  end

  logic [DESKEW_DEPTH-1:1][3:0] marker_delay;

  always_ff @(posedge clk) begin
    for (int i = 1; i < DESKEW_DEPTH; i++) begin
      marker_delay[i] <= marker_history[i - 1];
    end
  end

  always_comb begin
    marker_history[0] = marker;
    for (int i = 1; i < DESKEW_DEPTH; i++) begin
      marker_history[i] = marker_delay[i];
    end
  end

  assign lane_word = history[0];

  // Distance from each lane's last marker
  // The search runs one cycle behind the history on registered marker flags,
  // to keep the 64-bit compares out of it. Only distances between lanes
  // matter, so the delay does not change the offsets.
  logic [3:0]      marker_seen;
  logic [3:0][2:0] lead;
  logic [3:0][2:0] lead_now;
  logic [2:0]      lead_max;

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_seen <= '0;
    end else begin
      marker_seen <= marker;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lead <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (marker_seen[lane]) begin
          lead[lane] <= 3'd1;
        end else if (lead[lane] != 3'd7) begin
          lead[lane] <= lead[lane] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    lead_max = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lead_now[lane] = marker_seen[lane] ? 3'd0 : lead[lane];
      if (lead_now[lane] > lead_max) begin
        lead_max = lead_now[lane];
      end
    end
  end

  // Offset search over one marker period
  logic            all_locked;
  logic [3:0]      window;
  logic            best_valid;
  logic [2:0]      best_max;
  logic [3:0][2:0] best_lead;
  logic [3:0][DESKEW_DEPTH-1:0] select;

  assign all_locked = &locked;

  always_ff @(posedge clk) begin
    if (reset) begin
      deskewed     <= 1'b0;
      out_of_range <= 1'b0;
      window       <= '0;
      best_valid   <= 1'b0;
      best_max     <= '0;
      best_lead    <= '0;
      select       <= '0;
    end else if (!hold) begin
      if (!all_locked) begin
        deskewed   <= 1'b0;
        window     <= '0;
        best_valid <= 1'b0;
      end else if (!deskewed) begin
        if (window[3]) begin
          window     <= '0;
          best_valid <= 1'b0;
          if (best_valid && best_max <= 3'(MAX_SPREAD)) begin
            deskewed     <= 1'b1;
            out_of_range <= 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
              for (int i = 0; i < DESKEW_DEPTH; i++) begin
                select[lane][i] <= best_lead[lane] == 3'(i);
              end
            end
          end else begin
            out_of_range <= 1'b1;
          end
        end else begin
          window <= window + 4'd1;
          if (|marker_seen && (!best_valid || lead_max < best_max)) begin
            best_valid <= 1'b1;
            best_max   <= lead_max;
            best_lead  <= lead_now;
          end
        end
      end
    end
  end

  // Aligned output register
  logic [255:0] word_next;
  logic [3:0]   marker_next;

  always_comb begin
    word_next   = '0;
    marker_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < DESKEW_DEPTH; i++) begin
        word_next[64*lane +: 64] |= history[i][64*lane +: 64] & {64{select[lane][i]}};
        marker_next[lane]        |= marker_history[i][lane] & select[lane][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_out <= word_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_marker <= 1'b0;
    end else begin
      word_marker <= deskewed & (&marker_next);
    end
  end

endmodule
