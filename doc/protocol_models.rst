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
model once. ``make -C protocol restart-number`` repeats the four message model
runs with the restart number proposed under `Findings`_.

Message model
-------------

``protocol/link_messages.m`` models the two ends of one link as message
handlers that take turns in any order. End 0 holds the upstream NoC, the
top's replay buffer, send pointer and credit counts, the TX and RX FIFOs and
the lane domain's retry state (ack ``A``, sent pointer ``N``, epoch, nak
filter, replay count and replay request). End 1 holds the receiver (expected
sequence, nak state, receive buffer, dequeue counts and the latched free
slots). Both ends run the training rules with ready, the rule on their own
ready markers, restart, restart_seen, the armed flag and the link-up timeout.

Data flows from end 0 to end 1 only. End 1 answers with idle flits that carry
its ack, nak and credits. The reverse direction is the mirror image and is
not modeled. The channel can lose any flit or corrupt a flit towards end 1,
either end can lose lock at any time, and NoC resets hit one end. The replay
timer fires at any time while ``A != N``, and an up end that has not yet
received a good data or idle flit can time out and retrain at any time.

The restart rules are those of the specification. A training port applies a
far restart at a good marker with restart set, if it is armed. At end 1 that
sets the expected sequence to 0, latches the free slots and restarts the
dequeue count, and at either end it clears the armed flag. Every good marker
with restart set that arrives in training sets restart_seen, whether it was
applied or not. A good marker with restart clear, or a good data or idle
flit, arms the port again. End 0 writes a restart entry when it goes up only
if that training applied a far restart or end 0 restarted itself.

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
- NoC resets of both ends in one run are left out of ``make``. With the
  restart number, a run with both found no error in 23,082,527 states, but
  it took 311 s, which is past the limit. Every finding below that involves
  a restart needs only one end to reset.
- The recovery runs use one receive slot per VC. At two slots the search
  alone takes about four minutes, and the liveness proof that follows runs
  on one thread and takes several times as long.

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

End 1's latched free slots are kept while both ends are up. A port that is
not armed does not latch them again, so a later restart entry can take the
value of an earlier restart (see `Findings`_).

With the restart number, a port keeps only whether it has applied the far
end's current number, not the number itself. This is exact because the
number moves on only at a reset after a link-up, and a link-up of a port
that restarted needs the far end's echo of its current number. The far end
then holds either no number or the current one. A run with absolute numbers
and an invariant for this passed with resets at either end (20,727,730 and
12,559,902 states). It is not committed.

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

Planted bugs
------------

Each check was seen to fail once. The planted bugs are not committed. The
message model rows name the run whose constants were used.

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
   * - message, reset0
     - The top rewinds to ``E`` even where its ack pointer has passed it.
     - ``send pointer inside the replay buffer`` fails after 13,618 states
       in 26 steps. An ack reaches the top before the replay request, frees
       entry ``E``, and the top then rewinds to it.
   * - message, reset0
     - The nak filter keeps the start of an earlier replay.
     - No error, with the same 12,533,899 states as the correct model.
       While the filter is set no ack has moved ``A``, so every replay in
       that time starts at the same ``E``. A wrong filter only adds replays,
       which the message model accepts, so the filter is checked by the
       testbench.
   * - message, reset1
     - A far restart is applied at every restart marker (no armed flag).
     - ``upstream credits within the far end's free slots`` fails after
       166,239 states in 28 steps. Both ends go up after end 1's restart,
       and end 0 times out before end 1's first idle flit arrives. End 1's
       trailing restart marker reaches end 0 in its new training, and end 0
       applies it again. Its second restart entry grants two credits while
       end 1 holds flit 0.
   * - message, recovery1
     - restart_seen is set only when a restart is applied (the earlier rule).
     - ``traffic drains once faults stop`` is violated, after 2,084,464
       states and 49 s. End 1 takes a NoC reset, end 0 applies it and goes
       up on end 1's ready marker before end 1 has received a marker with
       restart_seen. Once the faults stop, end 0 times out and retrains, is
       not armed, and never sets restart_seen again, so end 1 never goes up.
   * - message, number.reset1
     - The restart number without its echo (restart_seen alone lets a
       restarted port go up).
     - ``flit delivered out of order or twice`` fails after 1,349,205 states
       in 35 steps. End 1's restart marker from before its second NoC reset
       still reaches end 0 and sets restart_seen. End 1 goes up on it, the
       markers of the second reset are lost, and end 0 replays flit 0 into
       end 1's new NoC.
   * - make
     - The pipeline model with the packer bug, and a time limit of 5 s.
     - The target fails on the error, and on the time-out.
   * - make
     - A run whose constant is missing from the model (``reset0=FOO=1``).
     - The model file is not written and the target fails.

Results
-------

.. list-table:: Runs of ``make -k -C protocol`` (4 threads, shared machine)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link_messages.reset0
     - 12,533,899
     - 101,837,066
     - 142 s
     - no error found
   * - link_messages.reset1
     - 351,685
     - 2,087,176
     - 3 s
     - ``flit delivered out of order or twice`` in 30 steps
   * - link_messages.recovery0
     - 1,857,150
     - 12,094,564
     - 42 s
     - liveness violated
   * - link_messages.recovery1
     - 363,285
     - 1,747,282
     - 3 s
     - ``flit delivered out of order or twice`` in 28 steps
   * - replay_pipeline
     - 10,327,210
     - 37,873,476
     - 68 s
     - no error found

.. list-table:: Runs of ``make -C protocol restart-number``
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link_messages.number.reset0
     - 11,833,401
     - 96,498,985
     - 136 s
     - no error found
   * - link_messages.number.reset1
     - 7,681,425
     - 61,219,460
     - 79 s
     - no error found
   * - link_messages.number.recovery0
     - 1,827,994
     - 11,929,429
     - 39 s
     - no error found
   * - link_messages.number.recovery1
     - 1,884,102
     - 12,116,674
     - 49 s
     - no error found

The times include the liveness proof and vary with the load on the machine,
which was running other jobs on most of its cores. The pipeline model took
34 s for the same states when the machine was less busy. Where a run stops
at an error, the number of states searched also varies from run to run,
because four threads search at once. ``make -C protocol`` fails on the two
findings below that are still open, and ``make -k -C protocol`` runs the
other models as well.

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
     - Every good restart marker in training sets restart_seen, applied or
       not, as the specification now says. The recovery run fails on the
       earlier rule (see `Planted bugs`_). With the current rule it stops
       earlier, at the next case.
   * - Second NoC reset before the first header
     - End 1 takes a NoC reset. End 0 applies it, goes up on end 1's ready
       marker and writes a restart entry, and end 1 goes up on end 0's
       marker. End 0 sends flit 0 and drops to training before end 1's
       first idle flit reaches it (the link-up timeout in the run, and a
       loss of lock has the same effect). End 1 accepts flit 0 and takes a
       second NoC reset, which loses flit 0 with its NoC. End 0 has seen no
       header and no marker with restart clear since it applied the first
       restart, so it is not armed, and the new restart markers only set
       restart_seen. Both ends go up, end 0 without a restart entry, and
       end 0 replays from ``A = 0``. End 1's new NoC receives flit 0 a
       second time. No channel fault is needed. Found by the reset1 run in
       30 steps.
     - Open. The restart number below fixes it.
   * - Restart answered for an earlier reset
     - End 0 takes a NoC reset, end 1 applies it and both go up. End 0
       sends flit 0 and takes a second NoC reset. Flit 0 still reaches end
       1, which accepts and dequeues it and then loses lock. End 1 applies
       the second restart and latches 0 free slots, because the dequeue has
       not crossed to the lane domain yet. End 0 goes up on that marker,
       times out, and takes a third NoC reset while end 1 is still in the
       same training. End 0's last marker before the reset had restart
       clear, so end 1 is armed again. End 1's next marker still carries
       restart_seen from the second restart and 0 free slots, and end 0
       goes up on it with a restart entry of 0 free slots. Only then does
       end 1 apply the third restart, which latches 1 free slot and
       restarts its dequeue count. The credit of flit 0 never comes back.
       Found by the recovery0 run.
     - Open. The restart number below fixes it.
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
     - End 0 takes a second NoC reset while end 1 is not armed, so end 1
       does not latch its free slots again. End 0's restart entry takes the
       value that end 1 latched at the first restart.
     - Correct, because ``base`` was latched at the same time, and every
       dequeue since then reaches the top as a credit. The model keeps the
       latched free slots for this case.

Restart number
~~~~~~~~~~~~~~

The two open cases have one cause. A restart marker does not tell which NoC
reset it belongs to, and restart_seen does not tell which restart it
answers. We propose a restart number in the markers, in place of the armed
flag:

- Each port keeps a restart number bit and sends it in its markers (for
  example in bit 307). At a NoC reset the number moves on only if the port
  has been up since its previous NoC reset, which is when its restart flag
  is clear.
- A training port applies a far restart when the marker's number differs
  from the number it applied last, or when it has applied none since its
  own NoC reset. Every good restart marker in training still sets
  restart_seen.
- Markers carry the number last applied next to restart_seen (for example
  in bit 308). A port whose restart flag is set goes up only on a marker
  with restart_seen set and its own current number in that field.

A port goes up after its own restart only once the far end has applied its
current number, and only then can the number move on. So the far end holds
either no number or the current one, and one bit never wraps round to a
number that the far end applied earlier. With a second NoC reset before the
first header, end 1's second reset moves the number on and end 0 applies it.
With a restart answered for an earlier reset, end 0's third reset moves the
number on, and end 1's marker that answers the second restart no longer
brings end 0 up. The runs of ``make -C protocol restart-number`` pass (see
`Results`_). The specification and the RTL do not have this yet.

Other decisions
~~~~~~~~~~~~~~~

Two further decisions are taken by the message model where the
specification is silent. Applying a far restart also clears the receiver's
nak state, because the numbering starts again at 0. The replay at the end of
a training with a restart sets the nak filter to 0, like any other replay.
