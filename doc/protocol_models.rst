Protocol models
===============

The link protocol's ordering, replay and restart rules are checked with two
Murphi models, run by ``make -C protocol`` (or ``make model``) with the rumur
model checker. Both are explicit-state searches at the smallest sizes at which
requests collide. The make target fails when a run reports an error, when its
log has no verdict, or when it runs past five minutes. Each run uses four
threads.

``make -C protocol`` runs the message model four times, with NoC resets at end
0 or at end 1, each once for safety and once for recovery, and the pipeline
model once. The message model follows the restart rules of the *Rinkite-NCB
specification* (section "NoC restart"), that is the restart number together
with the armed flag. ``make -C protocol armed-flag`` runs it twice more with
the armed flag alone, the rule that came before the restart number. That
target passes only when each run stops on the error it is expected to find
(see `Findings`_), so the evidence for the restart number is rebuilt with the
models.

Message model
-------------

``protocol/link_messages.m`` models the two ends of one link as message
handlers that take turns in any order. End 0 holds the upstream NoC, the
top's replay buffer, send pointer and credit counts, the TX and RX FIFOs and
the lane domain's retry state (ack ``A``, sent pointer ``N``, epoch, nak
filter, replay count and replay request). End 1 holds the receiver (expected
sequence, nak state, receive buffer, dequeue counts and the latched free
slots). Both ends run the training rules with ready, the rule on their own
ready markers, restart, restart_seen, the restart number, the armed flag and
the link-up timeout.

Data flows from end 0 to end 1 only. End 1 answers with idle flits that carry
its ack, nak and credits. The reverse direction is the mirror image and is
not modeled. The channel can lose any flit or corrupt a flit towards end 1,
either end can lose lock at any time, and NoC resets hit one end. The replay
timer fires at any time while ``A != N``, and an up end that has not yet
received a good data or idle flit can time out and retrain at any time.

The restart rules are those of the specification. A NoC reset moves the
port's restart number on if the port has been up since its previous NoC
reset, and arms the port. A training port applies a far restart at a good
marker with restart set, if it is armed or if the marker's number differs
from the one it applied last. At end 1 that sets the expected sequence to 0,
latches the free slots and restarts the dequeue count. Every good marker with
restart set that arrives in training sets restart_seen, whether it was
applied or not. A good marker with restart clear, or a good data or idle
flit, arms the port again. A port that restarted goes up only on a marker
with restart_seen set that echoes its current number. End 0 writes a restart
entry when it goes up only if that training applied a far restart or end 0
restarted itself.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Sequence space, replay window
     - 1024, 512
     - 4, 2
   * - VCs, receive slots per VC
     - 8, 32
     - 1, 2
   * - Cumulative credit count
     - 6 bits
     - modulo 4
   * - Receive slots per VC and credit count, recovery runs
     - 32, 6 bits
     - 1, modulo 2
   * - NoC flits per link flit
     - 3
     - 2
   * - TX FIFO, RX FIFO
     - 4, 4
     - 1, 3 (adjacent status entries merged)
   * - Flits on the wire per direction
     - several
     - 1
   * - Replays without ack progress before retraining
     - 4 (three sent)
     - 2 (one sent)
   * - Good markers before ready
     - 2
     - 1
   * - Ends that take NoC resets
     - both
     - one per run, end 0 and end 1 in separate runs

The cuts leave out the following:

- With one flit on the wire, no two headers or markers of one end are in
  flight at once, so reordering between a marker and the flits just behind it
  is only seen one flit deep.
- Training fill flits are not sent. Every receiver drops them whole, which
  is the same as a lost flit, so they add states and no behavior. A flit with
  a bad CRC towards end 0 is dropped whole too and is modeled as a lost flit.
  The eight-error rule and every other cause of loss of lock are one fault
  rule that may fire in any up state.
- The packer takes every flit that is ready, up to a full link flit. Other
  packings still occur, because ingress interleaves with the packer in
  any order.
- End 0 sends no idle flits, so end 1 is confirmed and armed only by data
  flits. Traces in which an idle flit from end 0 arms end 1 are not covered.
- NoC resets of both ends in one run are left out of ``make``. A safety
  run with both, on the models of this revision, found no error in
  19,959,758 states and took 278 s, close to the five-minute limit on a busy
  machine. No recovery run with both was made. Every finding below that
  involves a restart needs only one end to reset.
- The recovery runs use one receive slot per VC and a credit count modulo 2,
  because the liveness proof that follows the search runs on one thread.
  Recovery runs with two slots were not made on the models of this revision.
- The model has no lane reset, so the lane reset's clearing of the restart
  number to 0 is left out. The model keeps the number relative to the
  sender's current one (below), and a cleared number has no place in that
  encoding. In the design the armed flag covers a cleared number, because
  after a lane reset the port sends markers with restart clear and then
  headers, and each of them arms the far end before our next restart. The
  model arms on the same flits, but its runs don't depend on it. A copy of
  the message model that arms a port only at its own NoC reset, and not on
  headers or markers with restart clear, passed all four runs (11,833,401,
  7,681,425, 1,827,994 and 1,884,102 states). So the arming is not checked
  by the models and rests on the specification's reasoning. The copy is
  not committed.
- The open case of the specification is outside the model for the same
  reason. When our NoC reset overlaps our own lane reset, or follows it
  before any of those markers or headers reach the far end, and the far end
  has not been armed since it applied our previous restart, the far end skips
  the new restart if the cleared number equals the one it holds.

Three encodings shrink the state space without losing behavior:

- Flit tags are kept relative to the next tag that the far NoC expects, and
  epochs relative to the lane's epoch, so neither counter's absolute value
  is part of the state.
- The receiver keeps its dequeue count relative to ``base``. The received
  count is not stored, because ``received - base`` is the occupancy plus
  the dequeues that have not yet crossed to the lane domain.
- Dead fields are undefined: unused flit and FIFO fields, the replay request
  once the top has taken it, ``N`` and the nak filter start while training,
  and the contents of stale TX FIFO entries (only their epoch is kept, so a
  stale entry that were ever sent would fail on an undefined read).

The restart number is kept relative to the sender's current one as well. Each
port records only whether it would skip the far end's next restart marker.
The record is set when the port applies a far restart, and cleared when the
port is armed, at its own NoC reset, and when the far end's number moves on.
Without lane resets this is exact. The number moves on only at a NoC reset
after a link-up, and a port that restarted goes up only on the far end's echo
of its current number, so at the move the far end holds that number or is
armed. After the move a stale number and the armed flag both make the far end
apply the next restart marker. An armed port of the design sends restart_seen
as 0, whereas the model sends restart_seen with an echo that does not match.
Either keeps the restarted end from going up on that marker, which is the
only use of the echo. The models of this revision contain no run with
absolute numbers, so this argument is not checked by a run.

End 1's latched free slots are kept while both ends are up. A port that does
not apply a restart does not latch them again, so a later restart entry can
take the value of an earlier restart (see `Findings`_).

Properties checked:

* The far end's NoC receives the flits in order and without duplicates. A
  flit may be skipped only when a restart discarded it from the replay
  buffer before the far end accepted it.
* The upstream NoC's held credits, plus the flits in flight, plus the
  receive buffer's occupancy, never exceed the receive slots of the VC. The
  receive buffer never overflows.
* Only the flits between the top's ack pointer and its next sequence number
  own a replay buffer entry. Ingress never overwrites an owned entry, and the
  top never reads one that it does not own. The send pointer stays inside
  the buffer.
* A message that the receiving state does not expect is an error (a data
  flit at end 0, a data flit outside the window, an ack beyond the last flit
  assigned, a restart that would grant below zero, a replay request taken
  twice).
* In the recovery runs, the link recovers once the faults stop (see
  `Deadlock`_).

Pipeline model
--------------

``protocol/replay_pipeline.m`` models the replay path clock by clock. A
lane_clk cycle updates ``rx_link`` (ack, replay decision, epoch, replay
request registers), the TX FIFO's read side and ``tx_builder`` (word 0 and
word 1 of a link flit, the stale-epoch drop at one entry per cycle). A
noc_clk cycle updates the replay request synchronizer and sample, the ack
crossing, ``retry_exec`` (top ack, send pointer, epoch, rewind and flush),
the packer stage and the TX FIFO's write side. Two to three noc_clk cycles
pass per lane_clk cycle, in any phase. The ack and the replay decision are
free inputs, limited to acks of flits already sent and to at most one replay
every two lane_clk cycles (one per received header).

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Sequence space, replay window
     - 1024, 512
     - 8, 4
   * - TX FIFO
     - 4
     - 2
   * - Replay request synchronizer
     - 2 stages and sample
     - 2 stages and sample
   * - Ack and FIFO pointer crossings
     - 2 stages
     - 1 stage

The packer reads both replay banks in one noc_clk cycle (two flits) and may
add a third flit with a second read. The first link flit after a rewind is
built from one read only, so it carries ``E`` and ``E+1``. Flit data is not
modeled, only sequence numbers, counts and epochs.

Properties checked:

* Every data flit sent has ``seq`` equal to ``N``. A flit may start beyond
  ``N`` only when the skipped flits are already acknowledged. So the first
  flit after a replay is ``E``, and no flit is skipped or repeated within an
  epoch.
* An entry of an older epoch is never sent (it would fail the check above).
* The top reads only replay entries that it owns, and its send pointer
  stays between its ack pointer and its next sequence number.
* While a flit waits in the replay buffer, the packer or the TX FIFO, eight
  clock steps in a row never leave every register other than the clock
  counts unchanged.

Deadlock
--------

In the pipeline model, the stall check above is the deadlock check. Every
rule there is a clock step, and a state in which waiting flits can't move is
one whose steps change nothing but the clock counts.

Rumur's own deadlock check only finds states without an enabled rule, and
the fault rules of the message model are always enabled. The recovery runs
(``make -C protocol recovery`` runs just these two) add a rule that stops
the faults at any point, and a liveness property. From every state after
the faults stopped, a state must be reachable in which both ends are up,
the upstream NoC holds no credit and may grant every receive slot, the
receive buffer is empty, every flit is acknowledged and both FIFOs are
empty. A state before the faults stop needs no proof of its own, because
its successor through the stop rule is checked. This halves the work of
rumur's final proof, which runs on one thread.

Note that rumur's liveness check asks only that such a path exists. A
livelock, in which the scheduling of the steps keeps traffic back for ever,
is not checked by either model.

Results
-------

The tables give the runs of the models of this revision, on a machine that
was running other jobs on most of its cores. Times include the liveness proof
of the recovery runs and vary with the load. Where a run stops at an error,
the number of states searched also varies from run to run, because four
threads search at once.

.. list-table:: Runs of ``make -C protocol``
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link_messages.reset0
     - 11,938,243
     - 97,278,636
     - 148 s
     - no error found
   * - link_messages.reset1
     - 8,630,109
     - 68,651,131
     - 93 s
     - no error found
   * - link_messages.recovery0
     - 1,857,714
     - 12,102,209
     - 43 s
     - no error found
   * - link_messages.recovery1
     - 2,243,798
     - 14,466,596
     - 64 s
     - no error found
   * - replay_pipeline
     - 10,327,210
     - 37,873,476
     - 75 s
     - no error found

The whole target took 7 min 49 s with translation and compilation, and it
passed.

.. list-table:: Runs of ``make -C protocol armed-flag``
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link_messages.armed.reset1
     - 373,900
     - 2,252,070
     - 4 s
     - ``flit delivered out of order or twice`` in 31 steps
   * - link_messages.armed.recovery0
     - 1,857,150
     - 12,094,564
     - 60 s
     - liveness property ``traffic drains once faults stop`` violated

Both runs stopped on their expected errors, so the target passed, in 1 min
36 s.

Findings
--------

The event sequences use end 0 as the sender and end 1 as the receiver.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence of events
     - Decision in the models
   * - Ack passes the replay request
     - End 0 sends flit 0. Its timer fires (replay from 0). The ack 1 from
       end 1 reaches the top through the RX FIFO, which frees entry 0,
       before the top samples the request. The top then rewinds to a freed
       entry.
     - The top rewinds to ``E``, or to its own ack pointer where that lies
       beyond ``E``. When an ack passes the send pointer, the send pointer
       moves up to the ack.
   * - Restart applied twice
     - End 1 takes a NoC reset. End 0 applies the restart and goes up on a
       restart marker of end 1, and end 1 goes up on end 0's marker. A
       second restart marker of end 1, sent just before end 1 went up, is
       still on the wire. End 0 sends flit 0, which end 1 accepts, then
       loses lock, and the trailing marker arrives in its new training.
       Applying it again makes end 0 discard its replay buffer and number
       its flits from 0 again, while end 1 expects flit 1.
     - A port applies a far restart once. The trailing marker carries the
       number that end 0 has applied, and end 0 has not been armed since,
       so it only sets restart_seen.
   * - Restart acknowledgement lost
     - End 1 takes a NoC reset. End 0 applies it and goes up on end 1's
       ready marker before end 1 has received one of end 0's markers with
       restart_seen. End 0 times out, because end 1 is still training, and
       trains again with restart_seen clear. If only an applied restart set
       restart_seen, end 0 would never set it again, and end 1, whose
       restart flag is set, would never go up. No fault is needed after the
       reset. Found by a recovery run.
     - Every good restart marker in training sets restart_seen, applied or
       not. The recovery1 run fails on the rule that sets it only on an
       applied restart (see `Planted bugs`_).
   * - Second NoC reset before the first header
     - End 1 takes a NoC reset. End 0 applies it, goes up on end 1's ready
       marker and writes a restart entry, and end 1 goes up on end 0's
       marker. End 0 sends flit 0 and drops to training before end 1's
       first idle flit reaches it (the link-up timeout in the run, and a
       loss of lock has the same effect). End 1 accepts flit 0 and takes a
       second NoC reset, which loses flit 0 with its NoC. End 0 has seen no
       header and no marker with restart clear since it applied the first
       restart, so with the armed flag alone it is not armed, and the new
       restart markers only set restart_seen. Both ends go up, end 0
       without a restart entry, and end 0 replays from ``A = 0``. End 1's
       new NoC receives flit 0 a second time. No channel fault is needed.
       Found by the reset1 run of the armed flag alone in 31 steps.
     - Fixed by the restart number (below).
   * - Restart answered for an earlier reset
     - End 0 sends flit 0, which end 1 accepts and dequeues, and end 1 loses
       lock. End 0 takes a NoC reset. End 1 applies it and latches 0 free
       slots, because the dequeue has not crossed to the lane domain yet.
       End 0 goes up on that marker, times out, and takes a second NoC reset
       while end 1 is still in the same training. End 0's last marker
       before the reset had restart clear, so end 1 is armed again. End 1's
       next marker still carries restart_seen from the first restart and 0
       free slots, and with the armed flag alone end 0 goes up on it with a
       restart entry of 0 free slots. Only then does end 1 apply the second
       restart, which latches 1 free slot and restarts its dequeue count.
       The credit of flit 0 never comes back. Found by the recovery0 run of
       the armed flag alone.
     - Fixed by the restart number (below).
   * - Flits older than a NoC reset
     - End 0 sends a ready marker and flit 0, then takes a NoC reset. Both
       are still on the wire. End 1 goes up on the old marker and accepts
       flit 0. End 0 restarts on a marker of end 1 that was sent before end 1
       accepted flit 0, and grants two credits while one slot is taken.
     - The models assume that a NoC reset lasts longer than a flit's flight
       in both directions. The specification's minimum NoC reset length
       must include the channel's flight time.
   * - Free slots field
     - Without a restart, ``32 - (received - base)`` counts every flit
       received since the last restart, not the occupancy, and goes below
       zero after 33 flits.
     - ``base`` is updated first, and the free slots are latched at the
       restart being applied. A port that restarted itself sends 32.
   * - Restart entries pile up
     - A training with a restart ends and writes a restart entry. The link
       drops and retrains with a restart again before the top has popped
       the first entry, and the RX FIFO overflows.
     - The models let end 0 go up only when the top has taken the last
       replay request, no restart entry waits in the RX FIFO, and no stale
       entry is left in the TX FIFO. This holds because a training takes far
       longer than these steps, and a test must show it.
   * - Epoch wraps
     - Four replays (or four short trainings) follow each other while a TX
       FIFO entry of the first epoch has not been dropped. The lane's epoch
       is back at the entry's value and the stale entry is sent.
     - The pipeline model passes with replays at least two lane_clk cycles
       apart. The RTL must keep replays at least one received header apart
       (a nak filter update or a timer expiry per header).
   * - Ack behind ``A``
     - A stale or restart ack (0) would move ``A`` backward and make the
       lane replay freed entries.
     - The lane takes an ack only when it lies beyond ``A``.
   * - Training fillers taken as headers
     - End 1 drops to training. Its first marker has a bad CRC and the three
       idle fillers behind it are good. End 0, still up, takes their ack 0
       and credits 0. The credit delta wraps and grants credits that do not
       exist.
     - Fillers are sent as kind 3, and an up receiver drops kind 3 whole
       (no ack, credits or RX FIFO entry).
   * - Half-up link, end 0 waits
     - The ready markers of end 1 that end 0 needs are all lost, and end 1
       goes up on end 0's ready marker. End 0 stays in training and sends
       ready markers, which end 1 ignores while up. With no traffic from
       end 1, no timer runs and the link never comes up.
     - An up port ignores ready markers only until its first good data or
       idle flit. After that, a good marker drops it to training. An up
       port that has received no good data or idle flit within twice the
       replay timer drops to training too. In the models this timeout may
       fire at any time before the first such flit.
   * - Free slots from an earlier restart
     - End 0 takes a second NoC reset before it was up again, so its number
       stays and end 1, which is not armed, does not apply it or latch its
       free slots again. End 0's restart entry takes the value that end 1
       latched at the first restart.
     - Correct, because ``base`` was latched at the same time, and every
       dequeue since then reaches the top as a credit. The model keeps the
       latched free slots for this case.

Restart number
~~~~~~~~~~~~~~

The two sequences that the armed flag alone fails on have one cause. A
restart marker does not tell which NoC reset it belongs to, and restart_seen
does not tell which restart it answers. The restart number adds both. The
rules are those of the specification's "NoC restart" section, and the marker
fields restart_number and seen_number are given in its "Markers and training"
section.

With a second NoC reset before the first header, end 1 has been up before its
second reset, so its number moves on and end 0 applies the second restart
although it is not armed. End 0 then goes up with a restart entry and numbers
its flits from 0 again. With a restart answered for an earlier reset, end 0
has been up before its second reset, so its number moves on. End 1's marker
that answers the first restart echoes the old number, and end 0 no longer
goes up on it. Every run of ``make -C protocol`` passes with the number, and
the runs of ``make -C protocol armed-flag`` still stop on both sequences
without it (see `Results`_).

Each of the two sequences is also a case of the two-instance testbench,
which drives it into the RTL with the design's own timing of markers, fill
flits and resets. The bench sets up the second one with one NoC reset more,
so that the link is up and carrying traffic before it starts.

Other decisions
~~~~~~~~~~~~~~~

Two further decisions are taken by the message model where the
specification is silent. Applying a far restart also clears the receiver's
nak state, because the numbering starts again at 0. The replay at the end of
a training with a restart leaves the nak filter clear, unlike the replays
that a nak or the timer starts.

Planted bugs
------------

Each check was seen to fail once. The model rows use a copy of the models of
this revision with one bug planted, and the make rows use unchanged copies
with the settings given. None of the copies is committed. The message model
rows name the run whose constants were used, and every one of them has the
restart number.

.. list-table::
   :header-rows: 1

   * - Model
     - Bug
     - Result
   * - pipeline
     - The packer stage is kept across a rewind.
     - Error after 16,682 states in 17 steps. The stale stage takes the
       second read after the rewind, so flit ``E`` goes into an entry of the
       old epoch, which is dropped. The first entry of the new epoch starts
       at ``E+1`` and ``flit skipped or sent out of order`` fails.
   * - pipeline
     - The packer does not read after a rewind.
     - ``waiting flits stalled`` after 815 states.
   * - pipeline
     - The TX FIFO's read pointer never crosses to noc_clk.
     - ``waiting flits stalled`` after 3,811 states.
   * - message, reset0
     - The top rewinds to ``E`` even where its ack pointer has passed it.
     - ``send pointer inside the replay buffer`` fails after 13,983 states
       in 28 steps. An ack reaches the top before the replay request, frees
       entry ``E``, and the top then rewinds to it.
   * - message, reset0
     - The nak filter keeps the start of an earlier replay.
     - No error, with the same 11,938,243 states as the correct model.
       While the filter is set no ack has moved ``A``, so every replay in
       that time starts at the same ``E``. A wrong filter only adds replays,
       which the message model accepts, so the filter is left to the
       testbench.
   * - message, reset1
     - A far restart is applied at every restart marker (neither the number
       nor the armed flag is consulted).
     - ``upstream credits within the far end's free slots`` fails after
       320,723 states in 26 steps. Both ends go up after end 1's restart,
       and end 0 times out before end 1's first idle flit arrives. End 1's
       trailing restart marker reaches end 0 in its new training, and end 0
       applies it again. Its second restart entry grants two credits while
       end 1 holds flit 0.
   * - message, recovery1
     - restart_seen is set only when a restart is applied.
     - ``traffic drains once faults stop`` is violated after 2,144,294
       states. End 0 applies end 1's restart, goes up before end 1 has
       received a marker with restart_seen, and times out. It has already
       applied end 1's current number, so with this rule it never sets
       restart_seen again, and end 1 never goes up once the faults stop.
   * - message, reset1
     - The restart number without its echo (restart_seen alone lets a
       restarted port go up).
     - ``flit delivered out of order or twice`` fails after 1,151,560 states
       in 37 steps. End 1's restart marker from before its second NoC reset
       still reaches end 0 and sets restart_seen. End 1 goes up on end 0's
       next marker, whose echo is for the first restart, and the one restart
       marker of its second reset is lost. End 0 goes up without applying
       the second restart and replays flit 0 into end 1's new NoC.
   * - make
     - The correct pipeline model with a time limit of 5 s
       (``TIME_LIMIT=5``).
     - The run is cut off, the log's last lines are printed and the target
       fails.
   * - make
     - A run whose constant is missing from the model (``reset0=FOO=1``).
     - ``FOO not set`` is printed, the model file is not written and the
       target fails.
   * - make
     - The ``armed-flag`` check applied to a run that has the restart number
       (target ``link_messages.reset1.fault``).
     - ``link_messages.reset1 found no error`` is printed and the target
       fails.
