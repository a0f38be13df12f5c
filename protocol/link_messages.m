-- Rinkite-NCB link protocol, message level

-- Sizes
const
  SEQ_SIZE: 4;
  WINDOW: 2;
  VC_COUNT: 1;
  SLOTS: 2;
  CREDIT_SIZE: 4;
  FLIT_SLOTS: 2;
  TX_FIFO_DEPTH: 1;
  RX_FIFO_DEPTH: 3;
  TAG_SIZE: 4;
  REPLAY_LIMIT: 2;
  EPOCH_SIZE: 4;

  -- end that takes NoC resets, 2 for both
  NOC_RESET_END: 2;

  -- faults stop at some point and traffic must then drain
  RECOVERY: false;

  -- restart number in the markers, false for the armed flag alone
  RESTART_NUMBER: true;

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

  flit_kind_t: enum { EMPTY, DATA, IDLE, MARKER, BAD };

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
    seen_current: boolean;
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

  training_t: record
    phase: phase_t;
    restart: boolean;
    ready: boolean;
    ready_sent: boolean;
    restart_seen: boolean;
    armed: boolean;
    confirmed: boolean;
    applied_current: boolean;
  end;

var
  -- one flit on the wire in each direction, wire[e] sent by end e
  wire: array[end_t] of link_flit_t;
  training: array[end_t] of training_t;

  -- end 0, upstream NoC and top
  held: array[vc_t] of slot_count_t;
  grantable: array[vc_t] of slot_count_t;
  last_credit: array[vc_t] of credit_t;
  buffer: array[0..WINDOW-1] of buffer_entry_t;
  next_seq: seq_t;
  ack_seq: seq_t;
  send_seq: seq_t;
  top_epoch: epoch_t;
  restart_wait: boolean;

  -- end 0, crossings
  tx_fifo: array[0..TX_FIFO_DEPTH-1] of tx_entry_t;
  tx_count: 0..TX_FIFO_DEPTH;
  rx_fifo: array[0..RX_FIFO_DEPTH-1] of rx_entry_t;
  rx_count: 0..RX_FIFO_DEPTH;
  request_seq: seq_t;
  request_restart: boolean;

  -- end 0, lane domain
  acked: seq_t;
  sent: seq_t;
  filter_set: boolean;
  filter_start: seq_t;
  replays: 0..REPLAY_LIMIT-1;
  restart_applied: boolean;

  -- end 1
  expected: seq_t;
  nak_state: boolean;
  occupancy: array[vc_t] of slot_count_t;
  dequeue_lag: array[vc_t] of slot_count_t;
  credit_count: array[vc_t] of credit_t;
  free_latched: array[vc_t] of slot_count_t;

  -- checker
  next_tag: tag_t;
  faults_off: boolean;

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
  flit.restart_seen := training[sender].restart_seen;
  if RESTART_NUMBER & training[sender].restart_seen then
    flit.seen_current := training[sender].applied_current;
  end;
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
  flit.credit := credit_count;
  return flit;
end;

-- Tags, kept relative to the next tag that the far NoC expects
procedure shift_tags(amount: tag_t);
begin
  next_tag := (next_tag + TAG_SIZE - amount) % TAG_SIZE;
  for i := 0 to WINDOW - 1 do
    if !isundefined(buffer[i].seq) then
      buffer[i].flit.tag := (buffer[i].flit.tag + TAG_SIZE - amount) % TAG_SIZE;
    end;
  end;
  for i := 0 to TX_FIFO_DEPTH - 1 do
    for j: slot_t do
      if !isundefined(tx_fifo[i].slot[j].tag) then
        tx_fifo[i].slot[j].tag := (tx_fifo[i].slot[j].tag + TAG_SIZE - amount) % TAG_SIZE;
      end;
    end;
  end;
  for j: slot_t do
    if !isundefined(wire[0].slot[j].tag) then
      wire[0].slot[j].tag := (wire[0].slot[j].tag + TAG_SIZE - amount) % TAG_SIZE;
    end;
  end;
end;

-- Epochs, kept relative to the lane's epoch
-- A replay moves every stored epoch back by one instead of moving the lane's
-- own epoch forward, so the lane's epoch is 0 and not part of the state.
procedure age_epochs();
begin
  top_epoch := (top_epoch + EPOCH_SIZE - 1) % EPOCH_SIZE;
  -- A stale TX FIFO entry is only dropped, so its contents are cleared. If
  -- its epoch ever came round to the lane's again, sending it would read
  -- undefined fields and fail.
  for i := 0 to TX_FIFO_DEPTH - 1 do
    if i < tx_count then
      tx_fifo[i].epoch := (tx_fifo[i].epoch + EPOCH_SIZE - 1) % EPOCH_SIZE;
      undefine tx_fifo[i].seq;
      undefine tx_fifo[i].count;
      undefine tx_fifo[i].slot;
    end;
  end;
  for i := 0 to RX_FIFO_DEPTH - 1 do
    if i < rx_count then
      if rx_fifo[i].kind = RESTART then
        rx_fifo[i].epoch := (rx_fifo[i].epoch + EPOCH_SIZE - 1) % EPOCH_SIZE;
      end;
    end;
  end;
end;

-- Replay buffer
function owned(s: seq_t): boolean;
begin
  if isundefined(buffer[s % WINDOW].seq) then
    return false;
  end;
  return buffer[s % WINDOW].seq = s;
end;

function in_flight(v: vc_t): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for i := 0 to WINDOW - 1 do
    if !isundefined(buffer[i].seq) then
      if buffer[i].flit.vc = v & !buffer[i].accepted then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Flits discarded before the far end took them are lost, so delivery goes
-- on with the next flit to be assigned.
procedure discard_buffer();
begin
  for i := 0 to WINDOW - 1 do
    undefine buffer[i];
  end;
  shift_tags(next_tag);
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

procedure write_rx_fifo(entry: rx_entry_t);
begin
  -- Status entries carry cumulative counts, so two adjacent ones can be
  -- merged without losing anything the top acts on.
  if entry.kind = STATUS & rx_count > 0 then
    if rx_fifo[rx_count - 1].kind = STATUS then
      rx_fifo[rx_count - 1] := entry;
      return;
    end;
  end;
  assert rx_count < RX_FIFO_DEPTH "RX FIFO overflow";
  rx_fifo[rx_count] := entry;
  rx_count := rx_count + 1;
end;

-- Replays at end 0
procedure start_replay(from: seq_t; restart: boolean);
begin
  age_epochs();
  acked := from;
  sent := from;
  filter_set := true;
  filter_start := from;
  request_seq := from;
  request_restart := restart;
end;

procedure enter_training(e: end_t);
begin
  training[e].phase := TRAINING;
  training[e].ready := false;
  training[e].ready_sent := false;
  training[e].restart_seen := false;
  training[e].confirmed := false;
  if e = 0 then
    restart_applied := false;
    undefine sent;
    filter_set := false;
    undefine filter_start;
    replays := 0;
  end;
end;

-- The last replay without ack progress is not sent, the link retrains
procedure replay_or_retrain();
begin
  if replays + 1 = REPLAY_LIMIT then
    enter_training(0);
  else
    replays := replays + 1;
    start_replay(acked, false);
  end;
end;

-- A training lasts far longer than the top takes to act on a replay request,
-- to pop a restart entry and to drain stale TX FIFO entries, so end 0 only
-- goes up once these have settled.
function top_settled(e: end_t): boolean;
begin
  if e = 1 then
    return true;
  end;
  if top_epoch != 0 | restart_wait then
    return false;
  end;
  for i := 0 to TX_FIFO_DEPTH - 1 do
    if i < tx_count then
      if tx_fifo[i].epoch != 0 then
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

-- A header or a marker with restart clear shows that the far end's restart
-- is over, so its next restart marker is applied whatever its number. This
-- covers a port whose own number was cleared by a lane reset.
procedure rearm(e: end_t);
begin
  if RESTART_NUMBER then
    training[e].applied_current := false;
  else
    training[e].armed := true;
  end;
end;

-- Far restart
procedure apply_restart(e: end_t);
begin
  if RESTART_NUMBER then
    training[e].applied_current := true;
  else
    training[e].armed := false;
  end;
  if e = 0 then
    restart_applied := true;
  else
    expected := 0;
    nak_state := false;
    for v: vc_t do
      -- base takes the synchronized dequeue count, so received - base is
      -- the occupancy plus the dequeues that have not crossed yet
      assert occupancy[v] + dequeue_lag[v] <= SLOTS "more flits held than receive slots";
      free_latched[v] := SLOTS - occupancy[v] - dequeue_lag[v];
      credit_count[v] := 0;
    end;
  end;
end;

procedure go_up(e: end_t; flit: link_flit_t);
var entry: rx_entry_t;
begin
  if e = 0 then
    if training[0].restart | restart_applied then
      start_replay(0, true);
      undefine entry;
      entry.kind := RESTART;
      entry.free := flit.free;
      entry.epoch := 0;
      write_rx_fifo(entry);
    else
      start_replay(acked, false);
    end;
  end;
  training[e].phase := UP;
  training[e].restart := false;
  training[e].ready_sent := false;
  training[e].restart_seen := false;
  training[e].confirmed := false;
  if e = 0 then
    restart_applied := false;
  end;
end;

-- An end that restarted goes up only on a marker with restart_seen, and
-- with restart numbers only on one that echoes its current number
function restart_answered(e: end_t; flit: link_flit_t): boolean;
begin
  if !training[e].restart then
    return true;
  end;
  if !flit.restart_seen then
    return false;
  end;
  if RESTART_NUMBER then
    return flit.seen_current;
  end;
  return true;
end;

-- Markers, either end
procedure receive_marker(e: end_t; flit: link_flit_t);
begin
  if training[e].phase = UP then
    if !flit.ready | training[e].confirmed then
      enter_training(e);
    end;
    return;
  end;

  -- Restart markers sent before the far end went up can still arrive in a
  -- later training. They set restart_seen again, but the restart itself is
  -- applied once, until the far end is seen without it or its restart
  -- number moves on.
  if flit.restart then
    if RESTART_NUMBER then
      if !training[e].applied_current then
        apply_restart(e);
      end;
    elsif training[e].armed then
      apply_restart(e);
    end;
    training[e].restart_seen := true;
  else
    rearm(e);
  end;

  if training[e].ready & training[e].ready_sent & flit.ready
     & restart_answered(e, flit) & top_settled(e) then
    go_up(e, flit);
  else
    training[e].ready := true;
  end;
end;

-- Headers from end 1 at end 0
procedure source_receive(flit: link_flit_t);
var entry: rx_entry_t;
begin
  switch flit.kind
  case MARKER:
    receive_marker(0, flit);
  case BAD:
  case IDLE:
    rearm(0);
    if training[0].phase = UP then
      training[0].confirmed := true;
      if beyond(flit.ack, acked) then
        acked := flit.ack;
        replays := 0;
      end;
      if filter_set then
        if beyond(flit.ack, filter_start) then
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
        replay_or_retrain();
      end;
    end;
  else
    error "unexpected flit at end 0";
  endswitch;
end;

-- Slots accepted at end 1, the earlier ones of the same flit not yet
-- counted in the relative tags
procedure accept_slot(flit: noc_flit_t; earlier: tag_t);
var v: vc_t;
begin
  v := flit.vc;
  assert occupancy[v] < SLOTS "receive buffer overflow";
  occupancy[v] := occupancy[v] + 1;

  assert flit.tag = earlier "flit delivered out of order or twice";
  for i := 0 to WINDOW - 1 do
    if !isundefined(buffer[i].seq) then
      if buffer[i].flit.tag = earlier & !buffer[i].accepted then
        buffer[i].accepted := true;
      end;
    end;
  end;
end;

-- Flits from end 0 at end 1
procedure sink_receive(flit: link_flit_t);
var offset: seq_t;
begin
  switch flit.kind
  case MARKER:
    receive_marker(1, flit);
  case BAD:
    if training[1].phase = UP then
      nak_state := true;
    end;
  case DATA:
    rearm(1);
    if training[1].phase = UP then
      training[1].confirmed := true;
      offset := distance(flit.seq, expected);
      if offset < flit.count then
        for j: slot_t do
          if j >= offset & j < flit.count then
            accept_slot(flit.slot[j], j - offset);
          end;
        end;
        shift_tags(flit.count - offset);
        expected := (flit.seq + flit.count) % SEQ_SIZE;
        nak_state := false;
      elsif beyond(expected, (flit.seq + flit.count - 1) % SEQ_SIZE) then
        -- duplicate, dropped
      elsif beyond(flit.seq, expected) then
        nak_state := true;
      else
        error "data flit outside the window";
      end;
    end;
  else
    error "unexpected flit at end 1";
  endswitch;
end;

procedure deliver(e: end_t);
var flit: link_flit_t;
begin
  flit := wire[e];
  wire[e] := blank_flit(EMPTY);
  if e = 0 then
    sink_receive(flit);
  else
    source_receive(flit);
  end;
end;

-- NoC resets
-- Restart numbers are kept relative to the sender's current one, so a port
-- only records whether it has applied the far end's current restart. The
-- number moves on at a reset only when the port has been up since its last
-- reset. A far end then holds either no number or the current one, and the
-- move makes its record stale.
procedure restart_link(e: end_t);
begin
  enter_training(e);
  if RESTART_NUMBER then
    if !training[e].restart then
      training[1 - e].applied_current := false;
    end;
    training[e].applied_current := false;
  end;
  training[e].restart := true;
  training[e].armed := true;
end;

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
  undefine request_seq;
  undefine request_restart;
  acked := 0;
  restart_link(0);
end;

procedure reset_sink();
begin
  expected := 0;
  nak_state := false;
  for v: vc_t do
    occupancy[v] := 0;
    dequeue_lag[v] := 0;
    credit_count[v] := 0;
    free_latched[v] := SLOTS;
  end;
  restart_link(1);
end;

startstate "both ends after reset"
begin
  undefine buffer;
  for e: end_t do
    wire[e] := blank_flit(EMPTY);
  end;
  next_tag := 0;
  faults_off := false;
  -- neither end has been up, so no restart number moves
  for e: end_t do
    training[e].restart := true;
  end;
  reset_source();
  reset_sink();
  training[0].restart := false;
  training[1].restart := false;
  undefine free_latched;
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
  end;
end;

-- Top at end 0
rule "top takes replay request"
  top_epoch != 0
==>
begin
  assert !isundefined(request_restart) "replay request taken twice";
  top_epoch := 0;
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
  undefine request_seq;
  undefine request_restart;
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
    if top_epoch = 0 then
      undefine request_seq;
      undefine request_restart;
    end;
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

-- The packer takes every flit that is ready, up to a full link flit
rule "top writes TX FIFO"
  !restart_wait & tx_count < TX_FIFO_DEPTH & send_seq != next_seq
==>
var
  entry: tx_entry_t;
  count: count_t;
begin
  if distance(send_seq, next_seq) < FLIT_SLOTS then
    count := distance(send_seq, next_seq);
  else
    count := FLIT_SLOTS;
  end;
  undefine entry;
  entry.epoch := top_epoch;
  for j: slot_t do
    if j < count then
      assert owned((send_seq + j) % SEQ_SIZE) "replay buffer entry read while not owned";
    end;
  end;
  if top_epoch = 0 then
    entry.seq := send_seq;
    entry.count := count;
    for j: slot_t do
      if j < count then
        entry.slot[j] := buffer[(send_seq + j) % SEQ_SIZE % WINDOW].flit;
      end;
    end;
  end;
  tx_fifo[tx_count] := entry;
  tx_count := tx_count + 1;
  send_seq := (send_seq + count) % SEQ_SIZE;
end;

-- Lane side of end 0
rule "lane drops stale TX entry"
  tx_count > 0 & tx_fifo[0].epoch != 0
==>
begin
  pop_tx_fifo();
end;

rule "lane sends data flit"
  training[0].phase = UP & tx_count > 0 & tx_fifo[0].epoch = 0 & wire[0].kind = EMPTY
==>
var flit: link_flit_t;
begin
  flit := blank_flit(DATA);
  flit.seq := tx_fifo[0].seq;
  flit.count := tx_fifo[0].count;
  flit.slot := tx_fifo[0].slot;
  wire[0] := flit;
  sent := (flit.seq + flit.count) % SEQ_SIZE;
  pop_tx_fifo();
end;

rule "replay timer fires"
  training[0].phase = UP & sent != acked
==>
begin
  replay_or_retrain();
end;

-- End 1
ruleset v: vc_t do
  rule "egress dequeues"
    occupancy[v] > 0
  ==>
  begin
    occupancy[v] := occupancy[v] - 1;
    dequeue_lag[v] := dequeue_lag[v] + 1;
  end;

  rule "dequeue count reaches lane domain"
    dequeue_lag[v] > 0
  ==>
  begin
    credit_count[v] := (credit_count[v] + dequeue_lag[v]) % CREDIT_SIZE;
    dequeue_lag[v] := 0;
  end;
end;

rule "end 1 sends header"
  training[1].phase = UP & wire[1].kind = EMPTY
==>
begin
  wire[1] := sink_header();
end;

-- Training, either end
ruleset e: end_t do
  rule "send marker"
    training[e].phase = TRAINING & wire[e].kind = EMPTY
  ==>
  begin
    wire[e] := marker_flit(e);
    if training[e].ready then
      training[e].ready_sent := true;
    end;
  end;

  -- An end that went up on a marker whose reply was lost waits for the far
  -- end's first data or idle flit only for a bounded time, then retrains.
  rule "link-up timeout"
    training[e].phase = UP & !training[e].confirmed
  ==>
  begin
    enter_training(e);
  end;

  rule "deliver flit"
    wire[e].kind != EMPTY
  ==>
  begin
    deliver(e);
  end;
end;

-- Faults
ruleset e: end_t do
  rule "channel loses flit"
    !faults_off & wire[e].kind != EMPTY
  ==>
  begin
    wire[e] := blank_flit(EMPTY);
  end;

  -- A flit with a bad CRC is dropped whole at end 0, the same as a lost
  -- one, so only end 1 receives bad flits.
  rule "bad CRC at end 1"
    !faults_off & e = 0 & wire[e].kind != EMPTY
  ==>
  begin
    wire[e] := blank_flit(EMPTY);
    sink_receive(blank_flit(BAD));
  end;

  rule "loss of lock"
    !faults_off & training[e].phase = UP
  ==>
  begin
    enter_training(e);
  end;

  -- A NoC reset outlasts the flight over the channel, so what end e has on
  -- the wire still arrives and what comes towards it is lost.
  rule "NoC reset"
    !faults_off & (e = NOC_RESET_END | NOC_RESET_END = 2)
  ==>
  begin
    if wire[e].kind != EMPTY then
      deliver(e);
    end;
    wire[1 - e] := blank_flit(EMPTY);
    if e = 0 then
      reset_source();
    else
      reset_sink();
    end;
  end;
end;

rule "faults stop"
  RECOVERY & !faults_off
==>
begin
  faults_off := true;
end;

-- Properties
function drained(): boolean;
begin
  for v: vc_t do
    if held[v] != 0 | grantable[v] != SLOTS | occupancy[v] != 0 | dequeue_lag[v] != 0 then
      return false;
    end;
  end;
  return training[0].phase = UP & training[1].phase = UP & ack_seq = next_seq
         & tx_count = 0 & rx_count = 0 & top_epoch = 0 & !restart_wait;
end;

-- A state before the faults stop reaches a drained state through its own
-- "faults stop" successor, so only the states after it need the proof. This
-- keeps the final liveness search, which runs on one thread, to half of the
-- states.
liveness "traffic drains once faults stop"
  !RECOVERY | !faults_off | drained();

invariant "upstream credits within the far end's free slots"
  forall v: vc_t do
    held[v] + in_flight(v) + occupancy[v] <= SLOTS
  end;

invariant "replay buffer owns exactly the unacknowledged flits"
  forall s: seq_t do
    (distance(ack_seq, s) < distance(ack_seq, next_seq)) = owned(s)
  end;

invariant "send pointer inside the replay buffer"
  distance(ack_seq, send_seq) <= distance(ack_seq, next_seq);
