`timescale 1ns/1ps
// High and low phases of one clock net, between start() and stop()
module rate_switch_monitor (
  input logic clk
);

  bit      active = 1'b0;
  bit      seen_edge;
  logic    level;
  realtime last_change;
  realtime min_high;
  realtime min_low;
  realtime max_high;
  realtime max_low;
  int      phases;
  int      unknown;

  function automatic void start();
    active = 1'b1;
    seen_edge = 1'b0;
    level = clk;
    last_change = $realtime;
    min_high = 1.0e9;
    min_low = 1.0e9;
    max_high = 0.0;
    max_low = 0.0;
    phases = 0;
    unknown = (clk !== 1'b0 && clk !== 1'b1) ? 1 : 0;
  endfunction

  function automatic void stop();
    active = 1'b0;
  endfunction

  // The time from window start to the first edge is not a whole phase.
  // Every change is taken, so a zero-width pulse counts as a phase of 0 ns.
  always @(clk) begin
    if (active) begin
      if (clk !== 1'b0 && clk !== 1'b1) begin
        unknown++;
      end else if (seen_edge && level === 1'b1) begin
        phases++;
        if ($realtime - last_change < min_high)
          min_high = $realtime - last_change;
        if ($realtime - last_change > max_high)
          max_high = $realtime - last_change;
      end else if (seen_edge && level === 1'b0) begin
        phases++;
        if ($realtime - last_change < min_low)
          min_low = $realtime - last_change;
        if ($realtime - last_change > max_low)
          max_low = $realtime - last_change;
      end
      seen_edge = 1'b1;
      level = clk;
      last_change = $realtime;
    end
  end

  function automatic realtime shortest();
    return (min_high < min_low) ? min_high : min_low;
  endfunction

  // Largest departure of any phase from the half period
  function automatic realtime departure(realtime half_period);
    realtime worst;
    worst = half_period - shortest();
    if (max_high - half_period > worst)
      worst = max_high - half_period;
    if (max_low - half_period > worst)
      worst = max_low - half_period;
    return worst;
  endfunction

  // Phases lie on the 1 ps grid, but each is a difference of two large
  // absolute times and carries rounding noise, so a departure equal to the
  // tolerance came out on either side of it. Half a picosecond decides.
  function automatic bit steady_at(realtime half_period, realtime tolerance);
    return unknown == 0 && phases >= 16 && departure(half_period) < tolerance + 0.0005;
  endfunction

  function automatic string summary();
    return $sformatf("%0d phases, high %0.3f to %0.3f, low %0.3f to %0.3f ns, %0d unknown", phases, min_high,
                     max_high, min_low, max_low, unknown);
  endfunction

endmodule
