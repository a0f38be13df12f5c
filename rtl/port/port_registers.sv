// Port registers behind the ring node
module port_registers (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,

  output logic        rate,
  output logic        link_enable,
  output logic [15:0] replay_timer,

  input  logic        status_use_b,
  input  logic        status_enable_a,
  input  logic        status_enable_b,
  input  logic        status_stopped_a,
  input  logic        status_stopped_b,
  input  logic        port_rst,

  input  logic        lane_clk,
  input  logic        link_up,
  input  logic        lanes_locked,
  input  logic        deskew_out_of_range,
  input  logic        crc_error,
  input  logic        replay_started,
  input  logic        retrain
);

  localparam logic [15:0] PORT_ID = 16'h4E50;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // CONTROL and REPLAY_TIMER
  // REPLAY_TIMER goes to lane_clk without a synchronizer and can change under
  // a running link, on a write or a ring reset. A value torn for one lane cycle
  // moves one replay or the up timeout, which the link recovers from.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      rate         <= 1'b0;
      link_enable  <= 1'b1;
      replay_timer <= 16'h0100;
    end else if (reg_write) begin
      if (reg_address == 8'h00) begin
        rate        <= reg_write_data[0];
        link_enable <= reg_write_data[1];
      end
      if (reg_address == 8'h01) begin
        replay_timer <= reg_write_data;
      end
    end
  end

  // Counter clear handshake
  // The counters run in lane_clk, which may be stopped during a ring reset.
  // The ring side reads them as 0 until the clear handshake has run twice.
  // The lane side's power-up state can answer the first round, even with no
  // lane clock, but the second needs a lane side that has been clocked. The
  // lane side clears for eight cycles before it acknowledges, longer than the
  // lane reset synchronizer and the event registers behind it.
  logic       clear_request;
  logic       clear_second;
  logic       clear_seen;
  logic [6:0] clear_cycles;
  logic       clear_done;
  logic       clear_done_seen;
  logic       counters_hidden;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clear_request   <= 1'b1;
      clear_second    <= 1'b0;
      counters_hidden <= 1'b1;
    end else if (clear_request) begin
      if (clear_done_seen) begin
        clear_request <= 1'b0;
      end
    end else if (!clear_done_seen) begin
      if (!clear_second) begin
        clear_request <= 1'b1;
        clear_second  <= 1'b1;
      end else begin
        counters_hidden <= 1'b0;
      end
    end
  end

  sync_cell u_sync_clear (
    .clk      (lane_clk),
    .data_in  (clear_request),
    .data_out (clear_seen)
  );

  // thermometer count of clear cycles
  always_ff @(posedge lane_clk) begin
    if (!clear_seen) begin
      clear_cycles <= 7'd0;
      clear_done   <= 1'b0;
    end else begin
      clear_cycles <= {clear_cycles[5:0], 1'b1};
      clear_done   <= clear_cycles[6];
    end
  end

  sync_cell u_sync_clear_done (
    .clk      (ring_clk),
    .data_in  (clear_done),
    .data_out (clear_done_seen)
  );

  // Event counters in lane_clk, Gray coded
  logic [2:0][15:0] event_count;
  logic [2:0][15:0] event_gray;
  logic [2:0]       event_pulse;
  logic [2:0]       lane_status;

  assign event_pulse = {retrain, replay_started, crc_error};

  always_ff @(posedge lane_clk) begin
    if (clear_seen) begin
      event_count <= '0;
      event_gray  <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (event_pulse[i]) begin
          event_count[i] <= event_count[i] + 16'd1;
          event_gray[i]  <= (event_count[i] + 16'd1) ^ ((event_count[i] + 16'd1) >> 1);
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_status <= {deskew_out_of_range, lanes_locked, link_up};
  end

  // Into ring_clk
  logic [2:0][15:0] gray_seen;
  logic [2:0]       lane_status_seen;
  logic             port_rst_seen;

  sync_cell #(.WIDTH(48)) u_sync_counters (
    .clk      (ring_clk),
    .data_in  (event_gray),
    .data_out (gray_seen)
  );

  sync_cell #(.WIDTH(4)) u_sync_status (
    .clk      (ring_clk),
    .data_in  ({port_rst, lane_status}),
    .data_out ({port_rst_seen, lane_status_seen})
  );

  // Read
  logic [15:0] status;

  assign status = {
    7'd0,
    status_stopped_b,
    status_stopped_a,
    port_rst_seen,
    lane_status_seen[2],
    lane_status_seen[1],
    lane_status_seen[0],
    status_enable_b,
    status_enable_a,
    status_use_b
  };

  always_comb begin
    case (reg_address)
      8'h00:   reg_read_data = {14'd0, link_enable, rate};
      8'h01:   reg_read_data = replay_timer;
      8'h02:   reg_read_data = status;
      8'h03:   reg_read_data = counters_hidden ? 16'd0 : gray_to_binary(gray_seen[0]);
      8'h04:   reg_read_data = counters_hidden ? 16'd0 : gray_to_binary(gray_seen[1]);
      8'h05:   reg_read_data = counters_hidden ? 16'd0 : gray_to_binary(gray_seen[2]);
      8'h07:   reg_read_data = PORT_ID;
      default: reg_read_data = 16'd0;
    endcase
  end

endmodule
