Protocol models
===============

The link protocol's ordering, replay and restart rules are checked with two
Murphi models, run by ``make -C protocol`` with the rumur model checker. Both
are explicit-state searches at the smallest sizes at which requests collide.
The make target fails when a model reports an error, when its log has no
verdict, or when it runs past five minutes.

Message model
-------------

``protocol/link_messages.m`` models the two ends of one link as message
handlers that take turns in any order. End 0 holds the upstream NoC, the
top's replay buffer, send pointer and credit counts, the TX and RX FIFOs and
the lane domain's retry state (ack ``A``, sent pointer ``N``, epoch, nak
filter and replay request). End 1 holds the receiver (expected sequence, nak
state, receive buffer, dequeue counts, ``base`` and the latched free slots).
Both ends run the training rules with ready, restart and restart_seen.

Data flows from end 0 to end 1 only. End 1 answers with idle flits that carry
its ack, nak and credits. The reverse direction is the mirror image and is
not modeled. The channel can lose or corrupt any flit, either end can lose
lock at any time, and either end can take a NoC reset. The replay timer fires
at any time while ``N`` lies beyond ``A``.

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
     - 4
     - 2
   * - Good markers before ready
     - 2
     - 1

A flit with a bad CRC is a single ``BAD`` message. The eight-error rule and
every other cause of loss of lock are one rule that may fire in any up state.

Properties checked:

* The far end's NoC receives the flits in order and without duplicates. A
  flit may be skipped only when a restart discarded it from the replay
  buffer before the far end accepted it.
* The upstream NoC's held credits, plus the flits in flight, plus the
  receive buffer's occupancy, never exceed the receive slots of the VC. The
  receive buffer never overflows.
* Only the flits between the top's ack pointer and its next sequence number
  own a replay buffer entry. Ingress never overwrites an owned entry, and the
  top never reads one that it does not own.
* A message that the receiving state does not expect is an error (a data
  flit at end 0, a data flit outside the window, an ack beyond the last flit
  assigned, a restart that would grant below zero).
* No reachable state is without a move (rumur's deadlock check).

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
* No reachable state is without a move.

Results
-------

.. list-table:: Runs of ``make -C protocol`` (4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - link_messages
     - over 8,500,000, search not finished
     - over 17,000,000
     - stopped after 80 s, queue still growing
     - not finished, the target fails
   * - replay_pipeline
     - 9,845,454
     - 35,952,628
     - 32 s
     - no error found

The message model does not yet finish at the sizes above, so ``make -C
protocol`` fails on it. It must be cut down further (for example a single
replay before retraining, or no NoC reset of end 0) until it finishes in
five minutes.

No planted bug has been run yet. The pipeline model did fail, as it should,
on replays every lane_clk cycle (the epoch wrap below), and the message model
failed on each case in the findings before its fix went in.

Not checked
~~~~~~~~~~~

We did not check deadlock freedom in the strong sense (from every state,
traffic can drain and credits return). It was written as a rumur liveness
property, but the proof did not finish within the time limit at these sizes
and was removed. The deadlock check that remains only finds states with no
move at all. The two half-up cases below were found by reasoning, not by a
run. A larger message model (two flits on the wire, a TX FIFO of two, a
sequence space of 8) did not finish within five minutes.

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
     - End 0 sends flit 0. Its timer fires (replay from 0, epoch 2). The
       ack 1 from end 1 reaches the top through the RX FIFO, which frees
       entry 0, before the top samples the request. The top then rewinds to
       a freed entry.
     - The top rewinds to ``E``, or to its own ack pointer where that lies
       beyond ``E``. When an ack passes the send pointer, the send pointer
       moves up to the ack.
   * - Restart applied twice
     - Both ends take a NoC reset. End 0 goes up and sends flit 0, then
       drops to training again while end 1 is still training. End 1's
       trailing markers (restart set) arrive in end 0's new training, and end
       0 applies the restart a second time after end 1 has accepted flit 0.
       End 0 discards flit 0 and grants the stale free count, so the
       receive buffer overflows.
     - A port applies a far restart once. It ignores the restart flag again
       until it has received a good marker with restart clear, or a good
       data or idle flit, from the far end.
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
     - The ready markers of end 1 that end 0 needs are all corrupted, and
       end 1 goes up on end 0's ready marker. End 0 stays in training and
       sends ready markers, which end 1 ignores while up. With no traffic
       from end 1, no timer runs and the link never comes up.
     - An up port ignores ready markers only until its first good data or
       idle flit. After that, a good marker drops it to training. An up port
       that receives no good data or idle flit within ``REPLAY_TIMER`` cycles
       of going up drops to training.
