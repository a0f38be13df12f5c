-- Rinkite-NCB link protocol, message level

-- Sizes
const
  SEQ_SIZE: 4;
  WINDOW: 2;
  VC_COUNT: 1;
  SLOTS: 2;
  CREDIT_SIZE: 4;
  FLIT_SLOTS: 2;
  CHANNEL_DEPTH: 1;
  TX_FIFO_DEPTH: 1;
  RX_FIFO_DEPTH: 3;
  TAG_SIZE: 4;
  REPLAY_LIMIT: 2;
  EPOCH_SIZE: 4;

type
  seq_t: 0..SEQ_SIZE-1;
  vc_t: 0..VC_COUNT-1;
  slot_count_t: 0..SLOTS;
  credit_t: 0..CREDIT_SIZE-1;
  count_t: 0..FLIT_SLOTS;
  slot_t: 0..FLIT_SLOTS-1;
  tag_t: 0..TAG_SIZE-1;
  epoch_t: 0..EPOCH_SIZE-1;
  end_t: 0..1;

  flit_kind_t: enum { DATA, IDLE, FILLER, MARKER, BAD };

  noc_flit_t: record
    vc: vc_t;
    tag: tag_t;
  end;

  link_flit_t: record
    kind: flit_kind_t;
    seq: seq_t;
    count: count_t;
    slot: array[slot_t] of noc_flit_t;
    ack: seq_t;
    nak: boolean;
    credit: array[vc_t] of credit_t;
    ready: boolean;
    restart: boolean;
    restart_seen: boolean;
    free: array[vc_t] of slot_count_t;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    flit: array[0..CHANNEL_DEPTH-1] of link_flit_t;
  end;

  tx_entry_t: record
    seq: seq_t;
    count: count_t;
    epoch: epoch_t;
    slot: array[slot_t] of noc_flit_t;
  end;

  rx_entry_kind_t: enum { STATUS, RESTART };

  rx_entry_t: record
    kind: rx_entry_kind_t;
    ack: seq_t;
    credit: array[vc_t] of credit_t;
    free: array[vc_t] of slot_count_t;
    epoch: epoch_t;
  end;

  buffer_entry_t: record
    seq: seq_t;
    flit: noc_flit_t;
    accepted: boolean;
  end;

  phase_t: enum { TRAINING, UP };

  -- training state of either end
  training_t: record
    phase: phase_t;
    restart: boolean;
    ready: boolean;
    applied: boolean;
    restart_used: boolean;
    confirmed: boolean;
  end;

var
  channel: array[end_t] of channel_t;
  training: array[end_t] of training_t;

  -- source end 0, upstream NoC and top
  held: array[vc_t] of slot_count_t;
  grantable: array[vc_t] of slot_count_t;
  last_credit: array[vc_t] of credit_t;
  buffer: array[0..WINDOW-1] of buffer_entry_t;
  next_seq: seq_t;
  ack_seq: seq_t;
  send_seq: seq_t;
  top_epoch: epoch_t;
  restart_wait: boolean;

  -- crossings at end 0
  tx_fifo: array[0..TX_FIFO_DEPTH-1] of tx_entry_t;
  tx_count: 0..TX_FIFO_DEPTH;
  rx_fifo: array[0..RX_FIFO_DEPTH-1] of rx_entry_t;
  rx_count: 0..RX_FIFO_DEPTH;
  request_epoch: epoch_t;
  request_seq: seq_t;
  request_restart: boolean;

  -- source end 0, lane domain
  acked: seq_t;
  sent: seq_t;
  lane_epoch: epoch_t;
  filter_set: boolean;
  filter_start: seq_t;
  replays: 0..REPLAY_LIMIT;

  -- sink end 1
  expected: seq_t;
  nak_state: boolean;
  received: array[vc_t] of credit_t;
  base: array[vc_t] of credit_t;
  free_latched: array[vc_t] of slot_count_t;
  dequeue_seen: array[vc_t] of credit_t;
  dequeued: array[vc_t] of credit_t;
  rx_buffer: array[vc_t] of array[0..SLOTS-1] of tag_t;
  occupancy: array[vc_t] of slot_count_t;

  -- checker state
  next_tag: tag_t;
  want_tag: tag_t;
  in_flight: array[vc_t] of slot_count_t;

-- Sequence arithmetic
function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_SIZE - start) % SEQ_SIZE;
end;

function beyond(b: seq_t; a: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= SEQ_SIZE / 2;
end;

function credit_delta(now: credit_t; before: credit_t): credit_t;
begin
  return (now + CREDIT_SIZE - before) % CREDIT_SIZE;
end;

-- Channel access
procedure push(var queue: channel_t; flit: link_flit_t);
begin
  assert queue.count < CHANNEL_DEPTH "channel overflow";
  queue.flit[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: channel_t);
var i: 0..CHANNEL_DEPTH;
begin
  i := 1;
  while i < CHANNEL_DEPTH do
    queue.flit[i - 1] := queue.flit[i];
    i := i + 1;
  end;
  undefine queue.flit[CHANNEL_DEPTH - 1];
  queue.count := queue.count - 1;
end;

-- A header is only queued when the channel is empty or it differs from the
-- last queued one, so that the channel does not fill with copies.
function worth_sending(queue: channel_t; flit: link_flit_t): boolean;
begin
  if queue.count = 0 then
    return true;
  end;
  if queue.count = CHANNEL_DEPTH then
    return false;
  end;
  return queue.flit[queue.count - 1] != flit;
end;

-- Flit builders
function blank_flit(kind: flit_kind_t): link_flit_t;
var flit: link_flit_t;
begin
  undefine flit;
  flit.kind := kind;
  return flit;
end;

function marker_flit(sender: end_t): link_flit_t;
var flit: link_flit_t;
begin
  flit := blank_flit(MARKER);
  flit.ready := training[sender].ready;
  flit.restart := training[sender].restart;
  flit.restart_seen := training[sender].applied;
  if sender = 1 then
    flit.free := free_latched;
  end;
  return flit;
end;

function sink_header(): link_flit_t;
var flit: link_flit_t;
begin
  flit := blank_flit(IDLE);
  flit.ack := expected;
  flit.nak := nak_state;
  for v: vc_t do
    flit.credit[v] := credit_delta(dequeue_seen[v], base[v]);
  end;
  return flit;
end;

-- Checker: the flits discarded here are lost, so delivery continues with
-- the next flit to be assigned.
procedure discard_buffer();
begin
  for i := 0 to WINDOW - 1 do
    if !isundefined(buffer[i].seq) then
      if !buffer[i].accepted then
        in_flight[buffer[i].flit.vc] := in_flight[buffer[i].flit.vc] - 1;
        want_tag := next_tag;
      end;
    end;
    undefine buffer[i];
  end;
end;

function owned(s: seq_t): boolean;
begin
  if isundefined(buffer[s % WINDOW].seq) then
    return false;
  end;
  return buffer[s % WINDOW].seq = s;
end;

procedure pop_tx_fifo();
var i: 0..TX_FIFO_DEPTH;
begin
  i := 1;
  while i < TX_FIFO_DEPTH do
    tx_fifo[i - 1] := tx_fifo[i];
    i := i + 1;
  end;
  undefine tx_fifo[TX_FIFO_DEPTH - 1];
  tx_count := tx_count - 1;
end;

-- Replay requests at end 0
procedure start_replay(from: seq_t; restart: boolean);
begin
  lane_epoch := (lane_epoch + 1) % EPOCH_SIZE;
  acked := from;
  sent := from;
  filter_set := true;
  filter_start := from;
  request_epoch := lane_epoch;
  request_seq := from;
  request_restart := restart;
end;

procedure write_rx_fifo(entry: rx_entry_t);
begin
  if entry.kind = STATUS & rx_count > 0 then
    if rx_fifo[rx_count - 1].kind = STATUS then
      -- Status entries carry cumulative counts, so merging two adjacent
      -- ones loses nothing the top acts on.
      rx_fifo[rx_count - 1] := entry;
      return;
    end;
  end;
  assert rx_count < RX_FIFO_DEPTH "RX FIFO overflow";
  rx_fifo[rx_count] := entry;
  rx_count := rx_count + 1;
end;

procedure enter_training(e: end_t);
begin
  training[e].phase := TRAINING;
  training[e].ready := false;
  training[e].applied := false;
  training[e].confirmed := false;
  if e = 0 then
    filter_set := false;
    undefine filter_start;
    replays := 0;
  else
    nak_state := false;
  end;
end;

-- A training lasts far longer than the top takes to act on a replay request
-- and pop the RX FIFO, and than the stale TX FIFO drain, so end 0 is not let
-- up before these have settled. Without the drain bound, four quick
-- trainings wrap the 2-bit epoch and a stale entry is sent.
function top_settled(e: end_t): boolean;
begin
  if e = 1 then
    return true;
  end;
  if top_epoch != lane_epoch | restart_wait then
    return false;
  end;
  for i := 0 to TX_FIFO_DEPTH - 1 do
    if i < tx_count then
      if tx_fifo[i].epoch != lane_epoch then
        return false;
      end;
    end;
  end;
  for i := 0 to RX_FIFO_DEPTH - 1 do
    if i < rx_count then
      if rx_fifo[i].kind = RESTART then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Far end's restart applied in training
procedure apply_restart(e: end_t);
begin
  training[e].applied := true;
  training[e].restart_used := true;
  if e = 1 then
    expected := 0;
    nak_state := false;
    for v: vc_t do
      base[v] := dequeue_seen[v];
      assert credit_delta(received[v], base[v]) <= SLOTS "more flits held than receive slots";
      free_latched[v] := SLOTS - credit_delta(received[v], base[v]);
    end;
  end;
end;

procedure go_up(e: end_t; flit: link_flit_t);
var entry: rx_entry_t;
begin
  training[e].phase := UP;
  training[e].confirmed := false;
  if e = 0 then
    if training[0].restart | training[0].applied then
      start_replay(0, true);
      undefine entry;
      entry.kind := RESTART;
      entry.free := flit.free;
      entry.epoch := lane_epoch;
      write_rx_fifo(entry);
    else
      start_replay(acked, false);
    end;
  end;
  if training[e].applied then
    training[e].restart_used := true;
  end;
  training[e].restart := false;
  training[e].applied := false;
end;

-- Marker handling, common to both ends
procedure receive_marker(e: end_t; flit: link_flit_t);
begin
  if training[e].phase = UP then
    if !flit.ready then
      enter_training(e);
    elsif training[e].confirmed then
      enter_training(e);
    end;
    return;
  end;

  -- Markers sent before the far end went up can still arrive in our next
  -- training, so a restart is applied only once until the far end has been
  -- seen without it.
  if !flit.restart then
    training[e].restart_used := false;
  elsif !training[e].applied & !training[e].restart_used then
    apply_restart(e);
  end;

  if training[e].ready & flit.ready & (!training[e].restart | flit.restart_seen) & top_settled(e) then
    go_up(e, flit);
  else
    training[e].ready := true;
  end;
end;

-- Headers from the sink at end 0
procedure source_receive(flit: link_flit_t);
var entry: rx_entry_t;
begin
  switch flit.kind
  case MARKER:
    receive_marker(0, flit);
  case BAD, FILLER:
  case IDLE:
    training[0].restart_used := false;
    if training[0].phase = UP then
      training[0].confirmed := true;
      if beyond(flit.ack, acked) then
        acked := flit.ack;
        replays := 0;
        if filter_set & beyond(flit.ack, filter_start) then
          filter_set := false;
          undefine filter_start;
        end;
      end;
      undefine entry;
      entry.kind := STATUS;
      entry.ack := flit.ack;
      entry.credit := flit.credit;
      write_rx_fifo(entry);
      if flit.nak & !filter_set then
        start_replay(acked, false);
        replays := replays + 1;
        if replays = REPLAY_LIMIT then
          enter_training(0);
        end;
      end;
    end;
  case DATA:
    error "data flit at the source end";
  endswitch;
end;

-- Slots accepted at end 1
procedure accept_slot(flit: noc_flit_t);
var v: vc_t;
begin
  v := flit.vc;
  assert occupancy[v] < SLOTS "receive buffer overflow";
  rx_buffer[v][occupancy[v]] := flit.tag;
  occupancy[v] := occupancy[v] + 1;
  received[v] := (received[v] + 1) % CREDIT_SIZE;

  assert flit.tag = want_tag "flit delivered out of order or twice";
  want_tag := (want_tag + 1) % TAG_SIZE;

  for i := 0 to WINDOW - 1 do
    if !isundefined(buffer[i].seq) then
      if buffer[i].flit.tag = flit.tag & !buffer[i].accepted then
        buffer[i].accepted := true;
        in_flight[v] := in_flight[v] - 1;
      end;
    end;
  end;
end;

-- Flits from the source at end 1
procedure sink_receive(flit: link_flit_t);
var offset: seq_t;
begin
  switch flit.kind
  case MARKER:
    receive_marker(1, flit);
  case FILLER:
  case BAD:
    if training[1].phase = UP then
      nak_state := true;
    end;
  case IDLE:
    error "idle flits are not sent by the source in this model";
  case DATA:
    training[1].restart_used := false;
    if training[1].phase = UP then
      training[1].confirmed := true;
      offset := distance(flit.seq, expected);
      if offset < flit.count then
        for j := 0 to FLIT_SLOTS - 1 do
          if j >= offset & j < flit.count then
            accept_slot(flit.slot[j]);
          end;
        end;
        expected := (flit.seq + flit.count) % SEQ_SIZE;
        nak_state := false;
      elsif beyond(expected, (flit.seq + flit.count - 1) % SEQ_SIZE) then
      elsif beyond(flit.seq, expected) then
        nak_state := true;
      else
        error "data flit outside the window";
      end;
    end;
  endswitch;
end;

-- NoC restarts
procedure reset_source();
begin
  discard_buffer();
  next_seq := 0;
  ack_seq := 0;
  send_seq := 0;
  top_epoch := 0;
  restart_wait := false;
  for v: vc_t do
    held[v] := 0;
    grantable[v] := 0;
    last_credit[v] := 0;
  end;
  undefine tx_fifo;
  tx_count := 0;
  undefine rx_fifo;
  rx_count := 0;
  request_epoch := 0;
  request_seq := 0;
  request_restart := false;
  acked := 0;
  sent := 0;
  lane_epoch := 0;
  enter_training(0);
  training[0].restart := true;
  training[0].restart_used := false;
end;

procedure reset_sink();
begin
  expected := 0;
  for v: vc_t do
    received[v] := 0;
    base[v] := 0;
    free_latched[v] := SLOTS;
    dequeue_seen[v] := 0;
    dequeued[v] := 0;
    undefine rx_buffer[v];
    occupancy[v] := 0;
  end;
  enter_training(1);
  training[1].restart := true;
  training[1].restart_used := false;
end;

startstate "both ends after reset"
begin
  undefine channel;
  undefine buffer;
  for e: end_t do
    channel[e].count := 0;
    training[e].phase := TRAINING;
    training[e].ready := false;
    training[e].applied := false;
    training[e].confirmed := false;
    training[e].restart := false;
    training[e].restart_used := false;
  end;
  for v: vc_t do
    in_flight[v] := 0;
  end;
  next_tag := 0;
  want_tag := 0;
  undefine filter_start;
  replays := 0;
  filter_set := false;
  nak_state := false;
  reset_source();
  reset_sink();
  training[0].restart := false;
  training[1].restart := false;
  for v: vc_t do
    grantable[v] := SLOTS;
  end;
end;

-- Upstream NoC at end 0
ruleset v: vc_t do
  rule "grant credit"
    training[0].phase = UP & grantable[v] > 0
  ==>
  begin
    grantable[v] := grantable[v] - 1;
    held[v] := held[v] + 1;
  end;

  rule "ingress flit"
    held[v] > 0
  ==>
  begin
    assert distance(ack_seq, next_seq) < WINDOW "replay window full at ingress";
    assert isundefined(buffer[next_seq % WINDOW].seq) "ingress overwrites an owned replay entry";
    held[v] := held[v] - 1;
    buffer[next_seq % WINDOW].seq := next_seq;
    buffer[next_seq % WINDOW].flit.vc := v;
    buffer[next_seq % WINDOW].flit.tag := next_tag;
    buffer[next_seq % WINDOW].accepted := false;
    next_seq := (next_seq + 1) % SEQ_SIZE;
    next_tag := (next_tag + 1) % TAG_SIZE;
    in_flight[v] := in_flight[v] + 1;
  end;
end;

-- Top at end 0
rule "top takes replay request"
  request_epoch != top_epoch
==>
begin
  top_epoch := request_epoch;
  if request_restart then
    restart_wait := true;
  elsif distance(ack_seq, request_seq) <= distance(ack_seq, next_seq) then
    send_seq := request_seq;
  elsif beyond(ack_seq, request_seq) then
    -- An ack can pass the request on the RX FIFO and free E, so the
    -- rewind stops at the oldest flit still owned.
    send_seq := ack_seq;
  else
    error "replay start beyond the last flit assigned";
  end;
end;

rule "top pops RX FIFO"
  rx_count > 0
==>
var entry: rx_entry_t;
begin
  entry := rx_fifo[0];
  for i := 0 to RX_FIFO_DEPTH - 2 do
    rx_fifo[i] := rx_fifo[i + 1];
  end;
  undefine rx_fifo[RX_FIFO_DEPTH - 1];
  rx_count := rx_count - 1;

  if entry.kind = RESTART then
    discard_buffer();
    next_seq := 0;
    ack_seq := 0;
    send_seq := 0;
    top_epoch := entry.epoch;
    restart_wait := false;
    for v: vc_t do
      assert entry.free[v] >= held[v] "restart grants below zero";
      grantable[v] := entry.free[v] - held[v];
      last_credit[v] := 0;
    end;
  else
    if beyond(entry.ack, ack_seq) then
      assert distance(ack_seq, entry.ack) <= distance(ack_seq, next_seq) "ack beyond the last flit assigned";
      for s: seq_t do
        if distance(ack_seq, s) < distance(ack_seq, entry.ack) then
          assert owned(s) "acknowledged flit not in the replay buffer";
          undefine buffer[s % WINDOW];
        end;
      end;
      if distance(ack_seq, send_seq) < distance(ack_seq, entry.ack) then
        send_seq := entry.ack;
      end;
      ack_seq := entry.ack;
    end;
    for v: vc_t do
      assert grantable[v] + credit_delta(entry.credit[v], last_credit[v]) <= SLOTS "grantable credits above the receive slots";
      grantable[v] := grantable[v] + credit_delta(entry.credit[v], last_credit[v]);
      last_credit[v] := entry.credit[v];
    end;
  end;
end;

ruleset count: 1..FLIT_SLOTS do
  rule "top writes TX FIFO"
    !restart_wait & tx_count < TX_FIFO_DEPTH & distance(send_seq, next_seq) >= count
  ==>
  var entry: tx_entry_t;
  begin
    undefine entry;
    entry.seq := send_seq;
    entry.count := count;
    entry.epoch := top_epoch;
    for j := 0 to FLIT_SLOTS - 1 do
      if j < count then
        assert owned((send_seq + j) % SEQ_SIZE) "replay buffer entry read while not owned";
        entry.slot[j] := buffer[((send_seq + j) % SEQ_SIZE) % WINDOW].flit;
      end;
    end;
    tx_fifo[tx_count] := entry;
    tx_count := tx_count + 1;
    send_seq := (send_seq + count) % SEQ_SIZE;
  end;
end;

-- Lane side of end 0
rule "lane drops stale TX entry"
  tx_count > 0 & tx_fifo[0].epoch != lane_epoch
==>
begin
  pop_tx_fifo();
end;

rule "lane sends data flit"
  training[0].phase = UP & tx_count > 0 & tx_fifo[0].epoch = lane_epoch & channel[0].count < CHANNEL_DEPTH
==>
var flit: link_flit_t;
begin
  flit := blank_flit(DATA);
  flit.seq := tx_fifo[0].seq;
  flit.count := tx_fifo[0].count;
  flit.slot := tx_fifo[0].slot;
  push(channel[0], flit);
  sent := (flit.seq + flit.count) % SEQ_SIZE;
  pop_tx_fifo();
end;

rule "replay timer fires"
  training[0].phase = UP & beyond(sent, acked)
==>
begin
  start_replay(acked, false);
  replays := replays + 1;
  if replays = REPLAY_LIMIT then
    enter_training(0);
  end;
end;

-- Sink end 1
ruleset v: vc_t do
  rule "egress dequeues"
    occupancy[v] > 0
  ==>
  begin
    for i := 0 to SLOTS - 2 do
      if i + 1 < occupancy[v] then
        rx_buffer[v][i] := rx_buffer[v][i + 1];
      else
        undefine rx_buffer[v][i];
      end;
    end;
    undefine rx_buffer[v][SLOTS - 1];
    occupancy[v] := occupancy[v] - 1;
    dequeued[v] := (dequeued[v] + 1) % CREDIT_SIZE;
  end;

  rule "dequeue count reaches lane domain"
    dequeue_seen[v] != dequeued[v]
  ==>
  begin
    dequeue_seen[v] := dequeued[v];
  end;
end;

rule "sink sends header"
  training[1].phase = UP & worth_sending(channel[1], sink_header())
==>
begin
  push(channel[1], sink_header());
end;

-- Training at either end
ruleset e: end_t do
  rule "send marker"
    training[e].phase = TRAINING & worth_sending(channel[e], marker_flit(e))
  ==>
  begin
    push(channel[e], marker_flit(e));
  end;

  rule "send filler"
    training[e].phase = TRAINING & channel[e].count = 0
  ==>
  begin
    push(channel[e], blank_flit(FILLER));
  end;

  rule "link-up timeout"
    training[e].phase = UP & !training[e].confirmed
  ==>
  begin
    enter_training(e);
  end;
end;

-- Delivery, from end e's channel to the other end
ruleset e: end_t do
  rule "deliver flit"
    channel[e].count > 0
  ==>
  var flit: link_flit_t;
  begin
    flit := channel[e].flit[0];
    pop(channel[e]);
    if e = 0 then
      sink_receive(flit);
    else
      source_receive(flit);
    end;
  end;
end;

-- Faults
ruleset e: end_t do
  rule "channel loses flit"
    channel[e].count > 0
  ==>
  begin
    pop(channel[e]);
  end;

  rule "channel corrupts flit"
    channel[e].count > 0 & channel[e].flit[0].kind != BAD
  ==>
  begin
    channel[e].flit[0] := blank_flit(BAD);
  end;

  rule "loss of lock"
    training[e].phase = UP
  ==>
  begin
    enter_training(e);
  end;

  -- A NoC reset outlasts the channel's flight time, so every flit on the
  -- wire in either direction arrives before the end in reset sends again.
  rule "NoC reset"
    true
  ==>
  var flit: link_flit_t;
  begin
    while channel[e].count > 0 do
      flit := channel[e].flit[0];
      pop(channel[e]);
      if e = 0 then
        sink_receive(flit);
      else
        source_receive(flit);
      end;
    end;
    undefine channel[1 - e];
    channel[1 - e].count := 0;

    if e = 0 then
      reset_source();
    else
      reset_sink();
    end;
  end;
end;

-- Properties
invariant "upstream credits within the far end's free slots"
  forall v: vc_t do
    held[v] + in_flight[v] + occupancy[v] <= SLOTS
  end;

invariant "replay buffer owns exactly the unacknowledged flits"
  forall s: seq_t do
    (distance(ack_seq, s) < distance(ack_seq, next_seq)) = owned(s)
  end;

invariant "send pointer inside the buffer"
  distance(ack_seq, send_seq) <= distance(ack_seq, next_seq);
