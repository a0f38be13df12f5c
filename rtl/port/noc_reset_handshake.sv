// NoC reset handshake between noc_clk and lane_clk.
// A NoC reset raises a request that the lane side answers by clearing its
// link layer and acknowledging. Only then do we clear the NoC side's FIFO
// pointers and dequeue counters, drop the request, and wait for the
// acknowledgement to fall before port_rst is released.
module noc_reset_handshake (
  input  logic noc_clk,
  input  logic noc_reset,
  input  logic lane_clk,
  input  logic lane_link_up,

  output logic noc_clear,
  output logic port_rst,
  output logic link_up,
  output logic lane_link_reset
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CLEAR,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic   request;
  logic   acknowledge;
  logic   acknowledge_seen;

  // NoC side
  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (acknowledge_seen) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (!acknowledge_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (noc_reset) begin
      state_next = REQUEST;
    end
  end

  always_ff @(posedge noc_clk) begin
    state     <= state_next;
    request   <= (state_next == REQUEST) | (state_next == CLEAR);
    noc_clear <= state_next == CLEAR;
    port_rst  <= state_next != IDLE;
  end

  // Lane side
  logic       request_seen;
  logic       clearing;
  logic [1:0] clear_tail;

  sync_cell u_sync_request (
    .clk      (lane_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge lane_clk) begin
    clearing    <= request_seen;
    acknowledge <= clearing;
    clear_tail  <= {clear_tail[0], acknowledge};
  end

  // The lane side keeps clearing while it acknowledges and for two cycles
  // after. At power-up the NoC side can take a random acknowledge and finish
  // before lane_clk runs, and the lane side must then still clear and let its
  // synchronizers flush what the NoC side cleared.
  assign lane_link_reset = clearing | acknowledge | (|clear_tail);

  sync_cell u_sync_acknowledge (
    .clk      (noc_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Link status for the top
  logic link_up_seen;

  sync_cell u_sync_link_up (
    .clk      (noc_clk),
    .data_in  (lane_link_up),
    .data_out (link_up_seen)
  );

  always_ff @(posedge noc_clk) begin
    link_up <= link_up_seen & (state == IDLE);
  end

endmodule
