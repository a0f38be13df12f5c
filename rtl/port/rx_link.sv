// Receive side of the link layer and every retry decision of the port.
// Each framed flit is checked against the expected sequence, its slots are
// accepted or dropped, and an RX FIFO entry is written for every good data or
// idle flit while the link is up. The ack, nak and timer decide replays,
// which advance the Gray epoch that the NoC side and tx_builder follow. The
// training state (ready, restart and its numbers, restart_seen, going up)
// lives here too, so that the going-up replay or restart is decided in the
// same place.
module rx_link (
  input  logic         clk,
  input  logic         lane_reset,
  input  logic         phy_reset,
  input  logic         link_reset,

  input  logic         flit_valid,
  input  logic         crc_ok,
  input  logic [479:0] flit,
  input  logic         lanes_locked,
  input  logic         deskewed,
  input  logic         framed,

  input  logic [15:0]  replay_timer,
  input  logic [47:0]  dequeued,
  input  logic         sent,
  input  logic [9:0]   sent_end,
  input  logic         ready_sent,

  output logic         link_up,
  output logic         relock,
  output logic [9:0]   expected,
  output logic         nak,
  output logic [47:0]  base,
  output logic         restart,
  output logic         restart_number,
  output logic         ready,
  output logic         restart_seen,
  output logic         seen_number,
  output logic [47:0]  free,
  output logic [1:0]   epoch,
  output logic [9:0]   replay_seq,
  output logic         replay_restart,

  output logic         rx_write,
  output logic [458:0] rx_entry,

  output logic         crc_error,
  output logic         replay_started,
  output logic         retrain
);

  // b - a lies in 1 to 512
  function automatic logic beyond(input logic [9:0] b, input logic [9:0] a);
    return 10'(b - a - 10'd1) < 10'd512;
  endfunction

  // Header and marker fields
  logic [1:0]        kind;
  logic [1:0]        count;
  logic [9:0]        seq;
  logic [2:0][2:0]   slot_vc;
  logic [2:0]        slot_last;
  logic [2:0][127:0] slot_data;
  logic [9:0]        far_ack;
  logic              far_nak;
  logic [47:0]       far_credit;
  logic              far_restart;
  logic              far_ready;
  logic              far_restart_seen;
  logic [47:0]       far_free;
  logic              far_number;
  logic              far_seen_number;

  assign kind             = flit[1:0];
  assign count            = flit[3:2];
  assign seq              = flit[13:4];
  assign slot_vc[0]       = flit[16:14];
  assign slot_last[0]     = flit[17];
  assign slot_vc[1]       = flit[20:18];
  assign slot_last[1]     = flit[21];
  assign slot_vc[2]       = flit[24:22];
  assign slot_last[2]     = flit[25];
  assign far_ack          = flit[35:26];
  assign far_nak          = flit[36];
  assign far_credit       = flit[84:37];
  assign slot_data[0]     = flit[223:96];
  assign slot_data[1]     = flit[351:224];
  assign slot_data[2]     = flit[479:352];
  assign far_restart      = flit[256];
  assign far_ready        = flit[257];
  assign far_restart_seen = flit[258];
  assign far_free         = flit[306:259];
  assign far_number       = flit[307];
  assign far_seen_number  = flit[308];

  // Flit classes
  logic good;
  logic bad;
  logic good_marker;
  logic good_header;
  logic data_flit;

  // Training fill flits (kind 3) carry nothing, so the end that goes up first
  // ignores the far end's marker groups until that end is up too.
  assign good        = flit_valid & crc_ok;
  assign bad         = flit_valid & ~crc_ok;
  assign good_marker = good & (kind == 2'd2);
  assign good_header = good & ~kind[1] & link_up;
  assign data_flit   = good_header & (kind == 2'd1);

  // Sequence check
  logic [9:0] offset;
  logic [9:0] last_seq;
  logic       accept;
  logic       duplicate;
  logic       gap;
  logic [2:0] taken;

  assign offset    = expected - seq;
  assign last_seq  = seq + 10'(count) - 10'd1;
  assign accept    = data_flit & (offset < 10'(count));
  assign duplicate = data_flit & ~accept & beyond(expected, last_seq);
  assign gap       = data_flit & ~accept & ~duplicate & beyond(seq, expected);

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      taken[slot] = accept & (10'(slot) >= offset) & (slot < int'(count));
    end
  end

  // Acks, naks and the filter
  // The retry decision takes the header one cycle after the flit, which
  // keeps the filter compare and the replay choice in separate cycles. The
  // next flit comes two cycles later, so it always sees the updated state.
  logic       header_seen;
  logic [9:0] header_ack;
  logic       header_nak;
  logic       header_clears;
  logic       filter_written;
  logic [9:0] acked;
  logic [9:0] acked_next;
  logic       ack_moved;
  logic       filter_set;
  logic [9:0] filter_seq;
  logic       filter_clears;
  logic       nak_taken;

  // A filter compare made in a cycle that rewrites the filter is dropped, so
  // naks are ignored for one more header at most.
  always_ff @(posedge clk) begin
    if (phy_reset || link_reset) begin
      header_seen   <= 1'b0;
      header_clears <= 1'b0;
    end else begin
      header_seen   <= good_header;
      header_clears <= good_header & beyond(far_ack, filter_seq) & ~filter_written;
    end
  end

  always_ff @(posedge clk) begin
    header_ack <= far_ack;
    header_nak <= far_nak;
  end

  // A stale ack, or a restarted far end's ack before its restart entry, must
  // never move the ack backward
  assign ack_moved     = header_seen & beyond(header_ack, acked);
  assign acked_next    = ack_moved ? header_ack : acked;
  assign filter_clears = header_clears;
  assign nak_taken     = header_seen & header_nak & (~filter_set | filter_clears);

  // Replay timer
  logic [9:0]  next_seq;
  logic [15:0] timer;
  logic [15:0] timer_limit;
  logic        timer_expired;
  logic        timer_fire;

  assign timer_limit = (replay_timer < 16'd32) ? 16'd32 : replay_timer;
  assign timer_fire  = link_up & timer_expired;

  // Replay and training decisions
  // Replays are spaced at least eight cycles apart, so that the epoch never
  // moves twice while the NoC side samples it. A request that arrives within
  // the spacing is kept and served when it ends.
  logic [2:0] guard;
  logic       pending;
  logic [1:0] stall_count;
  logic [1:0] stall_count_next;
  logic       replay_wanted;
  logic       stalled;
  logic       drop;
  logic       do_replay;
  logic [1:0] good_markers;
  logic       announced;
  logic       header_since_up;
  logic       restart_armed;
  logic       restart_marked;
  logic       applied;
  logic [16:0] up_wait;
  logic       up_timeout;
  logic [4:0] bad_run;
  logic       apply_restart;
  logic       go_up;
  logic       restart_end;
  logic [1:0] epoch_next;

  assign replay_wanted    = link_up & (nak_taken | timer_fire | pending);
  assign stall_count_next = ack_moved ? 2'd0 : stall_count;
  assign stalled          = replay_wanted & (guard == 3'd0) & (stall_count_next == 2'd3);
  assign up_timeout       = ~header_since_up & (up_wait > {timer_limit, 1'b0});
  assign drop             = link_up & ((bad & (bad_run == 5'd7)) | (good_marker & (~far_ready | header_since_up)) | stalled | up_timeout);
  assign do_replay        = replay_wanted & (guard == 3'd0) & ~drop;

  assign apply_restart = ~link_up & good_marker & far_restart & (restart_armed | (far_number != seen_number));
  assign go_up         = ~link_up & ready & announced & good_marker & far_ready
                       & (~restart | (far_restart_seen & (far_seen_number == restart_number)));
  assign restart_end   = go_up & (restart | applied | apply_restart);
  assign epoch_next    = {epoch[0], ~epoch[1]};

  assign filter_written = do_replay | go_up;

  // Training state
  // We go up only after one of our own markers has carried ready. Otherwise
  // ready can come up just behind our last marker slot, we go up on the far
  // end's marker without ever having told it, and its lanes lose lock on our
  // missing markers while it still waits for ours.
  always_ff @(posedge clk) begin
    if (phy_reset || link_reset || link_up) begin
      announced <= 1'b0;
    end else if (ready_sent && ready) begin
      announced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phy_reset || link_reset) begin
      link_up        <= 1'b0;
      ready          <= 1'b0;
      good_markers   <= '0;
      bad_run        <= '0;
      restart_marked <= 1'b0;
    end else if (link_up) begin
      if (drop) begin
        link_up        <= 1'b0;
        ready          <= 1'b0;
        good_markers   <= '0;
        bad_run        <= '0;
        restart_marked <= 1'b0;
      end else if (bad) begin
        bad_run <= bad_run + 5'd1;
      end else if (good) begin
        bad_run <= '0;
      end
    end else begin
      ready <= lanes_locked & deskewed & framed & (good_markers == 2'd2);
      if (good_marker && good_markers != 2'd2) begin
        good_markers <= good_markers + 2'd1;
      end
      if (good_marker && far_restart) begin
        restart_marked <= 1'b1;
      end
      if (go_up) begin
        link_up <= 1'b1;
        bad_run <= '0;
      end
    end
  end

  // A far restart is applied once. Its markers can still arrive in a later
  // training, where they only set restart_seen, so that a far end whose own
  // view of our restart_seen marker was lost can still come up. Only a
  // training that applied a restart (or our own) ends in a restart entry.
  always_ff @(posedge clk) begin
    if (phy_reset || link_reset || drop || go_up) begin
      applied <= 1'b0;
    end else if (apply_restart) begin
      applied <= 1'b1;
    end
  end

  // An up link that gets no header from the far end within twice the replay
  // timer drops again, because the far end may still be training on our lost
  // ready markers.
  always_ff @(posedge clk) begin
    if (phy_reset || link_reset || !link_up || header_since_up) begin
      up_wait <= '0;
    end else if (!up_timeout) begin
      up_wait <= up_wait + 17'd1;
    end
  end

  // A far end that is still finishing its training sends ready markers after
  // we went up. Once its first header has arrived, any marker means it has
  // dropped out again.
  always_ff @(posedge clk) begin
    if (phy_reset || link_reset || !link_up) begin
      header_since_up <= 1'b0;
    end else if (good_header) begin
      header_since_up <= 1'b1;
    end
  end

  // Restart markers from before the far end went up can still be on the wire
  // in our next training, so a far restart is applied once per restart
  // number. A marker without restart or a header arms us again, because the
  // far end's number is cleared by its lane reset and may come round to the
  // one we hold.
  always_ff @(posedge clk) begin
    if (link_reset) begin
      restart_armed <= 1'b1;
      seen_number   <= 1'b0;
    end else if (apply_restart) begin
      restart_armed <= 1'b0;
      seen_number   <= far_number;
    end else if ((good_marker && !far_restart) || (good && !kind[1])) begin
      restart_armed <= 1'b1;
    end
  end

  // Once armed again we no longer answer the far restart, so that a far end
  // whose number was cleared can't go up on an echo of its earlier restart.
  assign restart_seen = restart_marked & ~restart_armed;

  // Our number moves at a NoC reset only if we have been up since the last
  // one. A far end that answered our last restart then holds the old number,
  // so it applies the new restart. One bit is enough, since our link-up
  // needs the far end's echo of the current number.
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      restart_number <= 1'b0;
    end else if (link_reset && !restart) begin
      restart_number <= ~restart_number;
    end
  end

  // Link-layer state, cleared only by the NoC reset handshake
  // The received counts follow the accepted slots one cycle late. They only
  // feed the free slots of our markers, and flits come every second cycle.
  logic [7:0][5:0] received;
  logic [2:0]      taken_q;
  logic [2:0][2:0] taken_vc;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      expected       <= '0;
      nak            <= 1'b0;
      acked          <= '0;
      next_seq       <= '0;
      filter_set     <= 1'b0;
      filter_seq     <= '0;
      epoch          <= '0;
      replay_seq     <= '0;
      replay_restart <= 1'b0;
      restart        <= 1'b1;
      received       <= '0;
      taken_q        <= '0;
      taken_vc       <= '0;
      base           <= '0;
      timer          <= '0;
      timer_expired  <= 1'b0;
      guard          <= '0;
      pending        <= 1'b0;
      stall_count    <= '0;
    end else begin
      // receiving
      if (apply_restart) begin
        expected <= '0;
        nak      <= 1'b0;
        base     <= dequeued;
      end else if (accept) begin
        expected <= seq + 10'(count);
        nak      <= 1'b0;
      end else if (gap || (bad && link_up)) begin
        nak <= 1'b1;
      end

      taken_q   <= taken;
      taken_vc  <= slot_vc;
      for (int vc = 0; vc < 8; vc++) begin
        received[vc] <= received[vc]
                      + 6'(taken_q[0] && taken_vc[0] == 3'(vc))
                      + 6'(taken_q[1] && taken_vc[1] == 3'(vc))
                      + 6'(taken_q[2] && taken_vc[2] == 3'(vc));
      end

      // acks and timer
      acked       <= acked_next;
      stall_count <= stall_count_next;
      if (filter_clears) begin
        filter_set <= 1'b0;
      end
      if (sent) begin
        next_seq <= sent_end;
      end

      if (!link_up || ack_moved || do_replay) begin
        timer         <= '0;
        timer_expired <= 1'b0;
      end else begin
        if (acked != next_seq && timer != 16'hFFFF) begin
          timer <= timer + 16'd1;
        end
        timer_expired <= (acked != next_seq) && (timer >= timer_limit);
      end

      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end
      if (replay_wanted && guard != 3'd0) begin
        pending <= 1'b1;
      end
      if (drop) begin
        pending <= 1'b0;
      end

      // replay from the newest ack
      if (do_replay) begin
        epoch          <= epoch_next;
        replay_seq     <= acked_next;
        replay_restart <= 1'b0;
        next_seq       <= acked_next;
        filter_set     <= 1'b1;
        filter_seq     <= acked_next;
        guard          <= 3'd7;
        pending        <= 1'b0;
        stall_count    <= stall_count_next + 2'd1;
      end

      // going up: a restart, or a replay from the last ack
      if (go_up) begin
        epoch          <= epoch_next;
        replay_seq     <= restart_end ? 10'd0 : acked;
        replay_restart <= restart_end;
        next_seq       <= restart_end ? 10'd0 : acked;
        acked          <= restart_end ? 10'd0 : acked;
        filter_set     <= ~restart_end;
        filter_seq     <= acked;
        guard          <= 3'd7;
        pending        <= 1'b0;
        stall_count    <= '0;
        restart        <= 1'b0;
      end
    end
  end

  // Free receive slots for our markers, latched with the base when a far
  // restart is applied and 32 after our own restart
  always_ff @(posedge clk) begin
    if (link_reset) begin
      for (int vc = 0; vc < 8; vc++) begin
        free[6*vc +: 6] <= 6'd32;
      end
    end else if (apply_restart) begin
      for (int vc = 0; vc < 8; vc++) begin
        free[6*vc +: 6] <= 6'd32 - (received[vc] - dequeued[6*vc +: 6]);
      end
    end
  end

  // RX FIFO entry
  logic [1:0]        entry_count;
  logic [2:0][127:0] entry_data;
  logic [2:0][2:0]   entry_vc;
  logic [2:0]        entry_last;

  always_comb begin
    entry_data = slot_data;
    entry_vc   = slot_vc;
    entry_last = slot_last;
    if (offset[1:0] == 2'd1) begin
      entry_data[1:0] = slot_data[2:1];
      entry_vc[1:0]   = slot_vc[2:1];
      entry_last[1:0] = slot_last[2:1];
    end else if (offset[1:0] == 2'd2) begin
      entry_data[0] = slot_data[2];
      entry_vc[0]   = slot_vc[2];
      entry_last[0] = slot_last[2];
    end
    entry_count = accept ? count - offset[1:0] : 2'd0;

    if (restart_end) begin
      rx_entry = {epoch_next, far_free, 10'd0, 3'd0, 9'd0, 384'd0, 2'd0, 1'b1};
    end else begin
      rx_entry = {epoch, far_credit, far_ack, entry_last, entry_vc, entry_data, entry_count, 1'b0};
    end
  end

  assign rx_write = good_header | restart_end;

  // Events for the counters
  always_ff @(posedge clk) begin
    crc_error      <= bad & link_up;
    replay_started <= do_replay | (go_up & ~restart_end);
    retrain        <= link_up & (drop | phy_reset | link_reset);
    relock         <= drop;
  end

endmodule
