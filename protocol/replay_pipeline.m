-- Rinkite-NCB replay path, cycle level

-- Sizes
const
  SEQ_SIZE: 8;
  WINDOW: 4;
  FLIT_SLOTS: 3;
  TX_DEPTH: 2;
  POINTER_SIZE: 4;
  NOC_PER_LANE_MIN: 2;
  NOC_PER_LANE_MAX: 3;
  REPLAY_GAP: 2;
  STALL_LIMIT: 8;

type
  seq_t: 0..SEQ_SIZE-1;
  count_t: 0..FLIT_SLOTS;
  pointer_t: 0..POINTER_SIZE-1;
  epoch_t: 0..3;

  tx_entry_t: record
    seq: seq_t;
    count: count_t;
    epoch: epoch_t;
  end;

  -- everything but the clock counts
  path_t: record
    acked: seq_t;
    sent: seq_t;
    lane_epoch: epoch_t;
    tx_head: pointer_t;
    tail_sync: pointer_t;
    word1: boolean;
    epoch_sync1: epoch_t;
    epoch_sync2: epoch_t;
    replay_epoch: epoch_t;
    ack_sync: seq_t;
    top_ack: seq_t;
    next_seq: seq_t;
    send_seq: seq_t;
    top_epoch: epoch_t;
    tx_tail: pointer_t;
    head_sync: pointer_t;
    pack_valid: boolean;
    pack_count: count_t;
  end;

  -- packer stage, one link flit being assembled
  pack_t: record
    valid: boolean;
    seq: seq_t;
    count: count_t;
    epoch: epoch_t;
    open: boolean;
  end;

var
  -- lane domain: rx_link
  acked: seq_t;
  sent: seq_t;
  highest: seq_t;
  lane_epoch: epoch_t;
  request_epoch: epoch_t;
  request_seq: seq_t;
  since_replay: 0..REPLAY_GAP;

  -- lane domain: TX FIFO read side and tx_builder
  tx_head: pointer_t;
  tail_sync: pointer_t;
  word1: boolean;

  -- TX FIFO storage
  tx_fifo: array[0..TX_DEPTH-1] of tx_entry_t;

  -- noc domain: replay request crossing
  epoch_sync1: epoch_t;
  epoch_sync2: epoch_t;
  replay_epoch: epoch_t;
  replay_seq: seq_t;

  -- noc domain: ack crossing, top pointers
  ack_sync: seq_t;
  top_ack: seq_t;
  next_seq: seq_t;
  send_seq: seq_t;
  top_epoch: epoch_t;
  rewound: boolean;
  pack: pack_t;

  -- noc domain: TX FIFO write side
  tx_tail: pointer_t;
  head_sync: pointer_t;

  -- noc cycles since the last lane cycle
  noc_cycles: 0..NOC_PER_LANE_MAX;

  -- clock steps in a row that moved nothing while flits wait
  still: 0..STALL_LIMIT;

function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_SIZE - start) % SEQ_SIZE;
end;

function beyond(b: seq_t; a: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= SEQ_SIZE / 2;
end;

function gray_next(epoch: epoch_t): epoch_t;
begin
  switch epoch
  case 0: return 1;
  case 1: return 3;
  case 3: return 2;
  else return 0;
  endswitch;
end;

function fifo_used(tail: pointer_t; head: pointer_t): pointer_t;
begin
  return (tail + POINTER_SIZE - head) % POINTER_SIZE;
end;

function owned(s: seq_t): boolean;
begin
  return distance(top_ack, s) < distance(top_ack, next_seq);
end;

function path(): path_t;
var p: path_t;
begin
  p.acked := acked;
  p.sent := sent;
  p.lane_epoch := lane_epoch;
  p.tx_head := tx_head;
  p.tail_sync := tail_sync;
  p.word1 := word1;
  p.epoch_sync1 := epoch_sync1;
  p.epoch_sync2 := epoch_sync2;
  p.replay_epoch := replay_epoch;
  p.ack_sync := ack_sync;
  p.top_ack := top_ack;
  p.next_seq := next_seq;
  p.send_seq := send_seq;
  p.top_epoch := top_epoch;
  p.tx_tail := tx_tail;
  p.head_sync := head_sync;
  p.pack_valid := pack.valid;
  if pack.valid then
    p.pack_count := pack.count;
  else
    undefine p.pack_count;
  end;
  return p;
end;

-- A flit waits in the replay buffer, the packer or the TX FIFO
function waiting(): boolean;
begin
  return send_seq != next_seq | pack.valid | fifo_used(tx_tail, tx_head) > 0;
end;

procedure count_stall(before: path_t);
begin
  if waiting() & path() = before then
    still := still + 1;
    assert still < STALL_LIMIT "waiting flits stalled";
  else
    still := 0;
  end;
end;

startstate "after reset"
begin
  acked := 0;
  sent := 0;
  highest := 0;
  lane_epoch := 0;
  request_epoch := 0;
  request_seq := 0;
  since_replay := REPLAY_GAP;
  tx_head := 0;
  tail_sync := 0;
  word1 := false;
  undefine tx_fifo;
  epoch_sync1 := 0;
  epoch_sync2 := 0;
  replay_epoch := 0;
  replay_seq := 0;
  ack_sync := 0;
  top_ack := 0;
  next_seq := 0;
  send_seq := 0;
  top_epoch := 0;
  rewound := false;
  pack.valid := false;
  undefine pack.seq;
  undefine pack.count;
  undefine pack.epoch;
  undefine pack.open;
  tx_tail := 0;
  head_sync := 0;
  noc_cycles := 0;
  still := 0;
end;

-- One lane_clk cycle. The ack and the replay decision come from the
-- receive path and are chosen freely here.
ruleset advance: 0..1 do
ruleset replay: boolean do
  rule "lane cycle"
    noc_cycles >= NOC_PER_LANE_MIN
    & advance <= distance(acked, highest)
    & (!replay | since_replay = REPLAY_GAP)
  ==>
  var
    next_acked: seq_t;
    next_sent: seq_t;
    next_head: pointer_t;
    data_sent: boolean;
    entry: tx_entry_t;
    before: path_t;
  begin
    before := path();
    next_acked := (acked + advance) % SEQ_SIZE;
    next_sent := sent;
    next_head := tx_head;
    data_sent := false;

    -- tx_builder, from the registered epoch
    if fifo_used(tail_sync, tx_head) > 0 then
      entry := tx_fifo[tx_head % TX_DEPTH];
      if entry.epoch != lane_epoch then
        next_head := (tx_head + 1) % POINTER_SIZE;
      elsif !word1 then
        assert entry.seq = sent | (beyond(entry.seq, sent) & !beyond(entry.seq, acked))
          "flit skipped or sent out of order";
        next_head := (tx_head + 1) % POINTER_SIZE;
        next_sent := (entry.seq + entry.count) % SEQ_SIZE;
        if beyond(next_sent, highest) then
          highest := next_sent;
        end;
        data_sent := true;
      end;
    end;
    word1 := data_sent;

    -- rx_link
    if replay then
      lane_epoch := gray_next(lane_epoch);
      next_sent := next_acked;
      request_epoch := lane_epoch;
      request_seq := next_acked;
      since_replay := 0;
    elsif since_replay < REPLAY_GAP then
      since_replay := since_replay + 1;
    end;
    acked := next_acked;
    sent := next_sent;
    tx_head := next_head;

    tail_sync := tx_tail;

    noc_cycles := 0;
    count_stall(before);
  end;
end;
end;

-- One noc_clk cycle
ruleset ingress: boolean do
ruleset second_read: boolean do
  rule "noc cycle"
    noc_cycles < NOC_PER_LANE_MAX
    & (!ingress | distance(top_ack, next_seq) < WINDOW)
  ==>
  var
    space: boolean;
    available: seq_t;
    reads: count_t;
    entry: tx_entry_t;
    before: path_t;
  begin
    before := path();

    -- ack from the RX FIFO frees replay entries
    if beyond(ack_sync, top_ack) then
      if distance(top_ack, send_seq) < distance(top_ack, ack_sync) then
        send_seq := ack_sync;
      end;
      top_ack := ack_sync;
    end;

    -- retry_exec takes the replay request one cycle after it is sampled
    if replay_epoch != top_epoch then
      top_epoch := replay_epoch;
      if distance(top_ack, replay_seq) <= distance(top_ack, next_seq) then
        send_seq := replay_seq;
      else
        send_seq := top_ack;
      end;
      pack.valid := false;
      undefine pack.seq;
      undefine pack.count;
      undefine pack.epoch;
      undefine pack.open;
      rewound := true;
    else
      -- FIFO write from the packer
      space := fifo_used(tx_tail, head_sync) < TX_DEPTH;
      available := distance(send_seq, next_seq);
      if pack.valid & pack.open & second_read & available > 0 then
        assert owned(send_seq) "replay entry read while not owned";
        pack.count := pack.count + 1;
        pack.open := false;
        send_seq := (send_seq + 1) % SEQ_SIZE;
      elsif pack.valid & space then
        entry.seq := pack.seq;
        entry.count := pack.count;
        entry.epoch := pack.epoch;
        tx_fifo[tx_tail % TX_DEPTH] := entry;
        tx_tail := (tx_tail + 1) % POINTER_SIZE;
        pack.valid := false;
        undefine pack.seq;
        undefine pack.count;
        undefine pack.epoch;
        undefine pack.open;
      elsif !pack.valid & available > 0 then
        -- One read cycle returns a flit from each bank.
        if available >= 2 then
          reads := 2;
        else
          reads := 1;
        end;
        for j := 0 to 1 do
          if j < reads then
            assert owned((send_seq + j) % SEQ_SIZE) "replay entry read while not owned";
          end;
        end;
        pack.valid := true;
        pack.seq := send_seq;
        pack.count := reads;
        pack.epoch := top_epoch;
        pack.open := reads = 2 & !rewound;
        send_seq := (send_seq + reads) % SEQ_SIZE;
        rewound := false;
      end;
    end;

    -- replay request crossing, E sampled with the synchronized epoch
    if epoch_sync2 != replay_epoch then
      replay_epoch := epoch_sync2;
      replay_seq := request_seq;
    end;
    epoch_sync2 := epoch_sync1;
    epoch_sync1 := request_epoch;

    ack_sync := acked;
    head_sync := tx_head;

    if ingress then
      next_seq := (next_seq + 1) % SEQ_SIZE;
    end;

    noc_cycles := noc_cycles + 1;
    count_stall(before);
  end;
end;
end;

-- Properties
invariant "send pointer inside the replay window"
  distance(top_ack, send_seq) <= distance(top_ack, next_seq);

invariant "ack never passes the flits assigned"
  distance(top_ack, acked) <= distance(top_ack, next_seq);
