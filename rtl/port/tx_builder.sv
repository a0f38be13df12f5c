// Transmit flit builder.
// Every other lane_clk cycle we build one link flit: a marker group while
// training, otherwise a data flit from the TX FIFO head of the current epoch
// or an idle flit. Stale entries of an older epoch are dropped one per cycle.
// Word 0 goes out while its CRC remainder is computed, and word 1 follows
// with the CRC field.
module tx_builder (
  input  logic         clk,
  input  logic         reset,

  input  logic         link_up,
  input  logic [1:0]   epoch,
  input  logic [9:0]   ack,
  input  logic         nak,
  input  logic [47:0]  dequeued,
  input  logic [47:0]  base,
  input  logic         restart,
  input  logic         restart_number,
  input  logic         ready,
  input  logic         restart_seen,
  input  logic         seen_number,
  input  logic [47:0]  free,

  input  logic         head_valid,
  input  logic [409:0] head,
  output logic         pop,

  output logic         sent,
  output logic [9:0]   sent_end,
  output logic         ready_sent,

  output logic [255:0] lane_tx_data
);

  import crc32_pkg::*;

  localparam logic [255:0] MARKER_WORD = {
    56'h4E43424D41524B, 4'd3, 4'h2,
    56'h4E43424D41524B, 4'd2, 4'h2,
    56'h4E43424D41524B, 4'd1, 4'h2,
    56'h4E43424D41524B, 4'd0, 4'h2
  };

  // TX FIFO entry fields
  logic [1:0]        head_count;
  logic [2:0][127:0] head_data;
  logic [2:0][2:0]   head_vc;
  logic [2:0]        head_last;
  logic [9:0]        head_seq;
  logic [1:0]        head_epoch;

  assign {head_epoch, head_seq, head_last, head_vc, head_data, head_count} = head;

  // Flit choice
  logic       build;
  logic [1:0] group;
  logic       stale;
  logic       send_data;

  assign stale     = head_valid & (head_epoch != epoch);
  assign send_data = build & link_up & head_valid & ~stale;
  assign pop       = ~reset & head_valid & (stale | send_data);
  assign sent       = send_data;
  assign ready_sent = build & ~link_up & (group == 2'd0) & ready;
  assign sent_end   = head_seq + 10'(head_count);

  // Header credits are the dequeue counts since the last restart
  logic [47:0] credits;

  always_comb begin
    for (int vc = 0; vc < 8; vc++) begin
      credits[6*vc +: 6] = dequeued[6*vc +: 6] - base[6*vc +: 6];
    end
  end

  // Flit assembly
  logic [2:0]        slot_used;
  logic [2:0][127:0] slot_data;
  logic [2:0][3:0]   slot_tag;
  logic [479:0]      flit_next;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_used[slot] = send_data & (slot < int'(head_count));
      slot_data[slot] = slot_used[slot] ? head_data[slot] : 128'd0;
      slot_tag[slot]  = slot_used[slot] ? {head_last[slot], head_vc[slot]} : 4'd0;
    end

    if (!link_up) begin
      flit_next      = '0;
      flit_next[1:0] = 2'd3;
      if (group == 2'd0) begin
        flit_next[255:0]   = MARKER_WORD;
        flit_next[256]     = restart;
        flit_next[257]     = ready;
        flit_next[258]     = restart_seen;
        flit_next[306:259] = free;
        flit_next[307]     = restart_number;
        flit_next[308]     = seen_number;
      end
    end else begin
      flit_next = {
        slot_data,
        11'd0,
        credits,
        nak,
        ack,
        slot_tag[2],
        slot_tag[1],
        slot_tag[0],
        send_data ? head_seq : 10'd0,
        send_data ? head_count : 2'd0,
        send_data ? 2'd1 : 2'd0
      };
    end
  end

  // Build and output pipeline
  logic [479:0] flit;
  logic [31:0]  remainder;
  logic         started;

  always_ff @(posedge clk) begin
    if (reset) begin
      build   <= 1'b1;
      group   <= '0;
      started <= 1'b0;
    end else begin
      build <= ~build;
      if (build) begin
        group   <= link_up ? 2'd0 : group + 2'd1;
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      flit <= flit_next;
    end
    if (!build) begin
      remainder <= crc32_word0(32'hFFFFFFFF, flit[255:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !started) begin
      lane_tx_data <= '0;
    end else if (!build) begin
      lane_tx_data <= flit[255:0];
    end else begin
      lane_tx_data <= {~crc32_word1(remainder, flit[479:256]), flit[479:256]};
    end
  end

endmodule
