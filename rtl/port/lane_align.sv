// Marker search and lock of one lane
module lane_align #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic [63:0] word,
  output logic        marker,
  output logic        locked
);

  localparam logic [63:0] PATTERN = {56'h4E43424D41524B, 4'(LANE), 4'h2};

  logic [3:0] since;
  logic [2:0] run;

  assign marker = word == PATTERN;
  assign locked = run == 3'd4;

  // Lock after four markers exactly eight words apart
  always_ff @(posedge clk) begin
    if (reset) begin
      since <= '0;
      run   <= '0;
    end else if (!hold) begin
      if (marker) begin
        since <= 4'd1;
        if (since != 4'd8 || run == 3'd0) begin
          run <= 3'd1;
        end else if (run != 3'd4) begin
          run <= run + 3'd1;
        end
      end else begin
        if (since != 4'd15) begin
          since <= since + 4'd1;
        end
        if (since >= 4'd8) begin
          run <= '0;
        end
      end
    end
  end

endmodule
