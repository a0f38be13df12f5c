Protocol models
===============

The link protocol's ordering, replay and restart rules are checked with two
Murphi models, run by ``make -C protocol`` (or ``make model``) with the rumur
model checker. Both are explicit-state searches at the smallest sizes at which
requests collide. The make target fails when a run reports an error, when its
log has no verdict, or when it runs past five minutes. Each run uses four
threads.

Message model
-------------

``protocol/link_messages.m`` models the two ends of one link as message
handlers that take turns in any order. End 0 holds the upstream NoC, the
top's replay buffer, send pointer and credit counts, the TX and RX FIFOs and
the lane domain's retry state (ack ``A``, sent pointer ``N``, epoch, nak
filter, replay count and replay request). End 1 holds the receiver (expected
sequence, nak state, receive buffer, dequeue counts and the latched free
slots). Both ends run the training rules with ready, the rule on their own
ready markers, restart, restart_seen and the restart ignore flag.

Data flows from end 0 to end 1 only. End 1 answers with idle flits that carry
its ack, nak and credits. The reverse direction is the mirror image and is
not modeled. The channel can lose any flit or corrupt a flit towards end 1,
either end can lose lock at any time, and NoC resets hit one end. The replay
timer fires at any time while ``A != N``, and an up end that has not yet
received a good data or idle flit can time out and retrain at any time.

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
- NoC resets of both ends in one run are left out of ``make``. A run with
  both took 17,987,003 states and 204 s and found no error, which is too close
  to the limit on a shared machine. Every finding below that involves a
  restart needs only one end to reset.

Three encodings shrink the state space without losing behavior:

- Flit tags are kept relative to the next tag that the far NoC expects, and
  epochs relative to the lane's epoch, so neither counter's absolute value
  is part of the state.
- The receiver keeps its dequeue count relative to ``base``. The received
  count is not stored, because ``received - base`` is the occupancy plus
  the dequeues that have not yet crossed to the lane domain.
- Dead fields are undefined: unused flit and FIFO fields, the replay request
  once the top has taken it, ``N`` and the nak filter start while training,
  the contents of stale TX FIFO entries (only their epoch is kept, so a
  stale entry that were ever sent would fail on an undefined read), and end
  1's latched free slots once both ends are up.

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

The message model has no deadlock check in ``make``. Rumur's own check only
finds states without an enabled rule, and the fault rules are always
enabled. ``make -C protocol recovery`` runs the message model, with NoC
resets at end 1, with a switch that lets the faults stop at any point, and
checks that from every reachable state the link can still come up, return
every credit and have every flit acknowledged. It fails on the current
restart rule (see `Findings`_), so it is not part of ``make``. Note that
rumur's liveness check asks only that such a path exists. A livelock, in
which the scheduling of the steps keeps traffic back for ever, is not
checked by either model.

Planted bugs
------------

Each check was seen to fail once. The planted bugs are not committed.

.. list-table::
   :header-rows: 1

   * - Model
     - Bug
     - Result
   * - pipeline
     - The packer stage is kept across a rewind.
     - Error after 12,075 states in 17 steps. The stale stage takes the
       second read after the rewind, so flit ``E`` goes into an entry of the
       old epoch, which is dropped. The first entry of the new epoch starts
       at ``E+1`` and ``flit skipped or sent out of order`` fails.
   * - pipeline
     - The packer does not read after a rewind.
     - ``waiting flits stalled`` after 665 states.
   * - pipeline
     - The TX FIFO's read pointer never crosses to noc_clk.
     - ``waiting flits stalled`` after 3,846 states.
   * - message
     - The top rewinds to ``E`` even where its ack pointer has passed it.
     - Error after 60,991 states in 23 steps. Flit 0 is sent, the timer
       replays from 0, the ack 1 reaches the top and frees entry 0, and the
       top then rewinds to 0. The send pointer leaves the replay buffer.
   * - message
     - The nak filter keeps the start of an earlier replay.
     - No error, with the same state count as the correct model. While the
       filter is set no ack has moved ``A``, so every replay in that time
       starts at the same ``E``. A wrong filter only adds replays, which the
       message model accepts, so the filter is checked by the testbench.
   * - message
     - A far restart is applied at every restart marker (no ignore flag).
     - Error after 47,557 states in 19 steps, with NoC resets at end 1.
       Both ends go up after the restart and then time out. End 1's trailing
       restart marker reaches end 0 in its new training, end 0 applies it
       again and writes a second restart entry, whose free slots come from
       a marker of the old training (an undefined read).
   * - make
     - The pipeline model with the packer bug, and a time limit of 5 s.
     - The target fails on the error, and on the time-out.

Results
-------

.. list-table:: Runs of ``make -C protocol`` (4 threads, shared machine)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link_messages, NoC resets at end 0
     - 9,595,599
     - 77,833,675
     - 121 s
     - no error found
   * - link_messages, NoC resets at end 1
     - 5,767,096
     - 44,883,318
     - 67 s
     - no error found
   * - replay_pipeline
     - 10,327,210
     - 37,873,476
     - 68 s
     - no error found
   * - link_messages, recovery (``make -C protocol recovery``)
     - 11,534,192
     - 77,275,205
     - 350 s (no time limit)
     - liveness violated

The times vary with the load on the machine. The pipeline model took 34 s
for the same states when the machine was less busy.

Findings
--------

Each case below is a testbench case. The event sequences use end 0 as the
sender and end 1 as the receiver.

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
     - A port applies a far restart once. It ignores the restart flag again
       until it has received a good marker with restart clear, or a good
       data or idle flit, from the far end.
   * - Restart acknowledgement lost
     - End 1 takes a NoC reset. End 0 applies it and goes up on end 1's
       ready marker before end 1 has received one of end 0's markers with
       restart_seen. End 0 times out, because end 1 is still training, and
       trains again with restart_seen clear. It now ignores end 1's restart
       markers, so it never sets restart_seen again, and end 1, whose
       restart flag is set, never goes up. No fault is needed after the
       reset. Found by the recovery run.
     - Open. The ignore rule above must not stop a port from acknowledging
       a restart that the far end is still waiting for. One way is a
       restart number bit in the marker, toggled at each NoC reset. A port
       applies a restart whose number differs from the last one it applied,
       and for a number that it has already applied it sets restart_seen
       and changes nothing else. This has not been run.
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
       idle flit. After that, a good marker drops it to training. The
       models also let an up port that has received no good data or idle
       flit time out and retrain. The specification does not give this
       timeout yet, and without it the half-up link stays as it is.

Two further decisions are taken by the message model where the
specification is silent. Applying a far restart also clears the receiver's
nak state, because the numbering starts again at 0. The replay at the end of
a training with a restart sets the nak filter to 0, like any other replay.
