`timescale 1ns/1ps
// Lane clock source that stops at a chosen level, as a quad PLL does
module rate_switch_source #(
  parameter real HALF_PERIOD_NS = 1.0,
  parameter real PHASE_NS = 0.0
) (
  input  bit   stop,
  input  logic rest,
  output logic clk
);

  bit      halted = 1'b0;

  // A stop takes effect at once if the clock already rests at the chosen
  // level, which stands for a PLL whose last edge was the one just seen, and
  // otherwise at the next edge into that level. A restarted source holds the
  // level for a further half period, so the source never shows a short phase.
  initial begin
    clk = 1'b0;
    #(PHASE_NS);
    forever begin
      fork
        #(HALF_PERIOD_NS);
        wait (stop && clk === rest);
      join_any
      disable fork;
      if (stop && clk === rest) begin
        halted = 1'b1;
        wait (!stop);
        halted = 1'b0;
        #(HALF_PERIOD_NS);
      end
      clk = ~clk;
    end
  end

endmodule
