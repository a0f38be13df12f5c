Rinkite-NCB specification
=========================

Rinkite-NCB bridges the FPGA's NoC to a neighboring FPGA over four links of
four bonded lanes each. It is built in ASAP7 as two levels. The partition
``ncb_port`` holds one link's lane-side logic and the clock-domain crossings to
the NoC clock, and is placed four times (``u_port0`` to ``u_port3``). The top
``ncb_top`` holds one NoC engine per port (virtual channels, tunneled credits,
go-back-N retry), the register ring's top node and all 24 SRAMs.

Each port moves one 512-bit link flit every two lane_clk cycles. A link flit
carries three 128-bit NoC flits, so a port carries 96 Gb/s of payload at the
full lane rate (lane_clk at 500 MHz) and 48 Gb/s at half rate (250 MHz).

Design overview
---------------

We follow one NoC flit through a port. It enters the top's ``noc_ingress`` on
a VC for which the upstream NoC held a credit, gets the next 10-bit sequence
number and is written into the replay buffer. The replay buffer is two
single-port 256x128 SRAMs, banked on sequence bit 0, with a small write queue
per bank, and a 512 x 4 flop array beside it holds each flit's VC and last
bit. It is the send queue and the replay store at once, so ingress needs no
per-VC buffer. ``link_packer`` reads up to three flits in sequence order and
writes them as one entry into the partition's TX FIFO. In lane_clk,
``tx_builder`` adds the header (our ack, nak and credits), computes the CRC-32
and sends the link flit as two lane words.

At the far end, each lane is aligned separately (``lane_align``), the four
lanes are deskewed, ``rx_framer`` splits the words into link flits and checks
the CRC, and ``rx_link`` checks the sequence numbers, keeps the ack and nak
state and makes all retry decisions. Accepted slots cross to noc_clk in the
RX FIFO and are written into ``rx_buffer``, four two-port 128x64 register
files (two pairs of 64-bit halves, VCs 0 to 3 in one pair and 4 to 7 in the
other, 32 entries per VC) with a 256 x 1 flop array for the last bits.
``noc_egress`` sends them on to the downstream NoC and pulses a dequeue back
to the partition. That dequeue count travels home in the next header and
becomes a new NoC credit at the sending end.

.. list-table:: Units of ``ncb_port`` (lane_clk unless noted)
   :header-rows: 1

   * - Unit
     - Function
   * - ``lane_clock_switch``
     - glitch-free switch between lane_clk_a and lane_clk_b behind their test
       muxes, with the status of the source in use and the release of a
       stopped source
   * - ``lane_align`` (4)
     - marker search and lock, one per lane
   * - ``lane_deskew``
     - ``DESKEW_DEPTH`` words per lane, registered 256-bit output
   * - ``rx_framer``
     - word 0 and word 1 framing and CRC check, with the remainder of word 0
       held for word 1
   * - ``rx_link``
     - header decode, sequence check, nak state, acks, replay timer, nak
       filter and replay epoch
   * - ``async_fifo`` (RX, TX)
     - 4-entry Gray-pointer FIFOs between lane_clk and noc_clk
   * - ``credit_sync``
     - cumulative dequeue counts per VC in noc_clk, Gray coded and
       synchronized into lane_clk
   * - ``tx_builder``
     - data, idle and marker flits, CRC generation, 256-bit output register
   * - ``ring_node``
     - ring hop, port registers and their crossings (ring_clk)

.. list-table:: Units of ``ncb_top``, one per port unless noted (noc_clk)
   :header-rows: 1

   * - Unit
     - Function
   * - ``noc_ingress``
     - input register, credit check, sequence numbers
   * - ``replay_buffer``
     - two ``sram_sp_256x128``, a write queue per bank, the 512 x 4 side
       array in clock-gated flops
   * - ``link_packer``
     - reads up to three flits in sequence order per TX FIFO entry
   * - ``retry_exec``
     - ack pointer, rewind on a replay request, restart
   * - ``noc_credit``
     - held and grantable NoC credits per VC, ``pN_noc_in_credit``
   * - ``rx_buffer``
     - four ``sram_tp_128x64`` and the 256 x 1 last-bit array
   * - ``noc_egress``
     - per-VC downstream credits, one flit per cycle, dequeue pulses
   * - ``ring_node`` (one)
     - the ring's top node and the top registers (ring_clk)

SRAMs, clock gates, clock muxes and synchronizers are placed only through
their wrappers (``sram_sp_256x128``, ``sram_tp_128x64``, ``clock_gate``,
``clock_mux``, ``sync_cell``, ``reset_sync``). The SRAM wrappers have
behavioral models of our own with the Liberty pin names and plain overwrite,
because the platform's models OR new data into the old word and the
register file's model has other ports than its LEF.

The partition was planned at about 26,000 cells with ``DESKEW_DEPTH = 4``,
with the depth to be set from 2 to 6 after the first synthesis, nearest
26,000. The first synthesis gave 29,427 cells at depth 2 and 30,673 at depth
4, so ``DESKEW_DEPTH`` is 2. That changes the skew that can be removed but not
the throughput. The top's own logic was planned at about 28,000 cells and
synthesized to about 42,000 (see `Sizes`_).

The ports of both levels, the register ring and all registers are given in
the *Rinkite-NCB interface* document.

Link format
-----------

Lanes and words
~~~~~~~~~~~~~~~

A lane word is 256 bits, one 64-bit word from each lane per lane_clk cycle.
Lane ``k`` carries bits ``[64k+63:64k]`` of the lane word, on
``lane_rx_data`` and ``lane_tx_data`` alike. A link flit is two lane words,
word 0 first. Flit bit ``i`` of word ``w`` is lane-word bit ``i - 256w``.

.. list-table:: Link flit fields
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - header
   * - [223:96]
     - slot 0 (one NoC flit)
   * - [351:224]
     - slot 1
   * - [479:352]
     - slot 2
   * - [511:480]
     - CRC-32 over bits [479:0]

Header
~~~~~~

.. list-table:: Header fields of data and idle flits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - 0 idle, 1 data, 2 marker, 3 training fill (carries nothing)
   * - [3:2]
     - count
     - slots in use (0 to 3), packed from slot 0, and 0 in an idle flit
   * - [13:4]
     - seq
     - sequence number of slot 0; slot ``j`` has ``seq + j`` (mod 1024)
   * - [16:14], [17]
     - vc0, last0
     - VC and last bit of slot 0
   * - [20:18], [21]
     - vc1, last1
     - slot 1
   * - [24:22], [25]
     - vc2, last2
     - slot 2
   * - [35:26]
     - ack
     - cumulative ack, the next sequence number that the sender expects
   * - [36]
     - nak
     - the sender's receiver is in the nak state
   * - [84:37]
     - credits
     - 6-bit cumulative dequeue count of VC ``v`` at bits ``[42+6v:37+6v]``
   * - [95:85]
     - reserved
     - sent as 0, ignored

Unused slots and the fields of unused slots are sent as 0. An idle flit
carries ack, nak and credits like a data flit.

CRC
~~~

The CRC uses the IEEE 802.3 polynomial 0x04C11DB7 in a plain shift register
``c[31:0]``, preset to all ones. Flit bits 0 to 479 enter in that order: for
each bit ``d``, ``f = c[31] ^ d`` and ``c = {c[30:0], 1'b0} ^ (f ? 32'h04C11DB7 : 0)``.
The field holds the complement of the final register, ``flit[480+i] = ~c[i]``.
Word 0 contributes bits 0 to 255 and word 1 bits 256 to 479, so the remainder
after word 0 is carried to word 1 in both directions.

Markers and training
~~~~~~~~~~~~~~~~~~~~

A marker flit is a link flit whose word 0 holds the alignment pattern of each
lane, ``MARKER(k) = {56'h4E43424D41524B, 4'(k), 4'h2}`` on lane ``k``. Lane 0's
pattern sets header kind 2, so a marker flit is a correctly framed flit with
its own kind. Word 1 carries the training fields and the CRC:

.. list-table:: Training fields of a marker flit
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [256]
     - restart
     - the sender's link layer was reset by its NoC reset and it has not been
       up since
   * - [257]
     - ready
     - the sender's receiver is framed on our markers
   * - [258]
     - restart_seen
     - the sender has applied our restart and is not armed again
   * - [306:259]
     - free
     - 6-bit free receive slots of VC ``v`` at bits ``[264+6v:259+6v]``
   * - [307]
     - restart_number
     - the sender's restart number
   * - [308]
     - seen_number
     - the restart number of ours that the sender applied last
   * - [479:309]
     - reserved
     - 0

While training, a port sends a repeating group of four link flits: one marker
flit followed by three fill flits of kind 3 (eight lane words). A fill flit
carries nothing and every receiver ignores it, so the end that goes up first
can keep receiving the far end's marker groups until that end is up too.

Lane alignment and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

The PCS delivers each lane's 64-bit words already block aligned. During
training each lane searches its own words for ``MARKER(k)``. A lane locks after
four markers spaced exactly eight words apart. Once every lane is locked, the
deskew unit delays each lane by the number of words that it leads the latest
lane, so that the four markers leave the deskew unit in the same cycle. The
skew that can be removed is ``DESKEW_DEPTH - 1`` words, and at most 3 words,
because markers repeat every eight words and a skew of four words can't be
told from one of the other sign. At the chosen depth of 2 that is one word,
which is 2 ns at full rate and 4 ns at half rate. A larger skew keeps the port in
training and is shown in its status register. The port keeps measuring and
comes up by itself once the skew is within range.
The marker word leaving the deskew unit is word 0 of a flit, and framing
alternates word 0 and word 1 from there.

Once the link is up, lane alignment is not checked again. A payload that
happens to equal a marker pattern has no effect, because only a framed flit
with a good CRC and kind 2 is taken as a marker.

Link protocol
-------------

Sequence numbers and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every NoC flit gets a 10-bit sequence number at ingress, in arrival order over
all VCs. The replay buffer holds 512 flits, so at most 512 flits are between
the oldest unacknowledged one and the next to be assigned. For two sequence
numbers ``a`` and ``b``, ``b`` lies beyond ``a`` when ``(b - a) mod 1024`` is
1 to 512, and behind ``a`` when ``(a - b) mod 1024`` is 1 to 512.

Receiving
~~~~~~~~~

A flit with a bad CRC is discarded whole. From a flit with a good CRC, the
receiver always takes the ack and the credits. For a good data flit with
sequence ``s`` and count ``n``, and the receiver's expected sequence ``e``:

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - ``(e - s) mod 1024 < n``
     - accept slots ``e - s`` to ``n - 1``, advance ``e`` past them and leave
       the nak state
   * - ``e`` lies beyond ``s + n - 1`` (the flit lies wholly behind)
     - duplicate: drop it, no nak
   * - ``s`` lies beyond ``e``
     - gap: drop it and enter the nak state
   * - bad CRC while the link is up
     - enter the nak state

The receiver sends ``e`` as its ack and sets the nak bit in every header while
it is in the nak state. Note that a replay can pack flits into other link
flits than the first transmission, which is why a flit may be accepted from
its middle.

Retry decisions
~~~~~~~~~~~~~~~

All retry decisions are made in the lane domain of the partition (``rx_link``).
It keeps the last ack received ``A`` and the sequence ``N`` after the last slot
sent. An ack moves ``A`` only when it lies beyond ``A``, so a stale ack, or
the ack 0 of a restarted far end before the restart is applied, never moves
it back.

- A nak is acted on unless the nak filter is set. Acting on a nak, or on the
  replay timer, starts a replay from ``A``.
- A replay from ``E`` sets the nak filter to ``E``. The filter is cleared by
  the first good header whose ack lies beyond ``E``. While the filter is set,
  naks are ignored, because they were sent before the far end saw the replay.
  The filter never compares an ack against an old replay start, so it works
  at any distance in sequence space.
- The replay timer counts lane_clk cycles while flits are unacknowledged
  (``A != N``). It restarts at every replay and at every ack that moves
  ``A``. It fires after ``max(REPLAY_TIMER, 32)`` cycles. Software must set
  ``REPLAY_TIMER`` above the round trip of the link.

A replay from ``E`` advances the 2-bit replay epoch in Gray order (0, 1, 3, 2)
and sets ``N = E``. The TX side then drops every TX FIFO entry of an older
epoch at one entry per lane_clk cycle, sending idle flits meanwhile. The new
epoch and ``E`` reach the top on their own synchronized path (the replay
request), with ``E`` held stable. The top rewinds its send pointer to ``E``,
or to its own ack pointer where that lies beyond ``E``, flushes its own stale
stages and writes the replayed flits with the new epoch. The ack pointer can
pass ``E`` because acks reach the top through the RX FIFO, which can be faster
than the replay request. For the same reason, an ack that passes the top's
send pointer moves the send pointer up to it.
The first replayed link flit carries flits ``E`` and ``E+1`` from one read of
both replay banks.

Loss of lock and retraining
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link drops to training on any of: eight consecutive flits with a bad CRC,
four replays without ack progress, a good marker flit with ready 0 while up,
a lane reset, a rate switch, link enable cleared, or the NoC reset handshake
of its own port. A training port sends marker groups. It sets ready once its
lanes are locked, deskewed and framed and it has received two good marker
flits. It goes up when it is ready, at least one of its own markers has
carried ready, and it receives a good marker with ready set. If its own
restart flag is set, that marker must also have restart_seen set and echo
its restart number (`NoC restart`_). A marker with ready set
that arrives while up is ignored until the first good data or idle flit has
arrived, because the far end may still be finishing its training. After
that, any good marker drops the link to training, so an end whose ready
markers were all lost can't stay up alone while the far end trains for
ever. For the same reason, an up link that has received no good data or idle
flit within twice ``max(REPLAY_TIMER, 32)`` lane_clk cycles of going up
drops to training. The rule on its own markers avoids a
livelock: without it, an end could go up on the far end's marker without
ever having told the far end that it was ready, and the far end's lanes
would then lose lock on the missing markers.

The fourth replay without ack progress is not sent. The link drops to
training instead, and the replay at link-up takes its place. The nak state of
the receiver survives a retrain. Replays are spaced at least eight lane_clk
cycles apart, so that the epoch never moves twice while the noc side samples
it. A replay decided inside that window is held and started when it ends.

After a retrain without a restart, the link resumes by a replay from ``A``.
The far end drops whatever it had already accepted as duplicates.

NoC restart
~~~~~~~~~~~

A NoC reset restarts the near end's link layer. After it, the near end sends
markers with restart set until it is up again. Every port also keeps a
one-bit restart number, which its markers carry. The NoC reset handshake
moves the number on if the port has been up since its previous NoC reset,
and leaves it as it is otherwise. A lane reset clears it to 0.

The far end applies our restart at a good marker with restart set that
arrives while it trains, if it is armed or if the marker's number differs
from the one it applied last. It sets its expected sequence to 0, latches its
free receive slots (below), restarts its dequeue counts at 0, clears its
armed flag and keeps the marker's number, which its markers echo as
seen_number. Every good marker with restart set that arrives in training
sets restart_seen, whether it was applied or not. A good marker with restart
clear, or a good data or idle flit, arms the port again, and an armed port
sends restart_seen as 0. Our own NoC reset arms us and clears restart_seen.

A port that restarted goes up only on a marker with restart_seen set whose
seen_number equals its own restart number. For example, after our NoC reset
with number 1 the far end applies the restart and echoes 1. If a second NoC
reset comes after we were up, our number moves to 0, so the far end applies
the second restart too, even if none of our headers reached it in between,
and we don't go up on an answer to the first restart. A second NoC reset
before we were up keeps the number at 1. Nothing was sent in between, so the
far end's answer to the first restart still holds.

Restart markers sent before the link went up can still be on the wire in the
next training, and applying them a second time would lose flits that were
already accepted. They carry the number that the far end has applied, so
they only set restart_seen again, and a far end that lost our first
restart_seen marker can still come up. One bit is enough for the number.
It moves only after a link-up, and a port that restarted goes up only on the
far end's echo of its current number, so when it moves the far end holds
either that number or is armed.

The armed flag is there for a port whose number was cleared by a lane reset
(or lost at power-up), which may come round to the number that the far end
holds. After a lane reset we send markers with restart clear, and then
headers, which arm the far end before our next restart. One case is left
open. If our NoC reset overlaps our lane reset, or follows it before any of
those flits reach the far end, and the far end has not been armed since it
applied our previous restart, it skips the new restart when the cleared
number equals the one it holds.

When a training ends in which we restarted or applied a far restart, the
lane domain writes a restart entry into the RX FIFO. It carries the far end's free slots, taken
from the marker that brought the link up, and the new replay epoch. The
top, on that entry, discards every flit in its replay buffer (sent or not),
restarts its sequence numbers at 0 and sets each VC's grantable credits to the
far end's free slots less the credits that its upstream NoC still holds.

A restart loses the flits that the far end had accepted from its NoC and not
yet had acknowledged, and the flits in the restarting end's own buffers.
Flits that the far end had acknowledged are delivered. Flits that leave the
lane side before the restart request reaches it are delivered by the far end.

With NoC resets at both ends close together, an end can go up on its own
restart before the far end's restart markers reach it. It then drops, applies
the far restart and takes a second restart entry, and the flits that its NoC
gave it between the two entries are lost like any other unacknowledged flits.

Free receive slots are latched in the lane domain per VC when a far restart
is applied: first ``base`` takes the synchronized dequeue count, then the free
slots are ``32 - (received - base)``, where ``received`` counts flits accepted
on the VC. Markers carry the latched value. A port that restarted itself
latches 32. The credit field of every header is ``dequeued - base``.

The message model of the *Protocol models* document checks these rules
with NoC resets at end 0 or at end 1 in separate runs, including second
resets inside one restart.
It keeps the restart number relative to the sender's current one, so it
records only whether the far end applied the current number, and it leaves
out the lane reset's clearing of the number. The armed flag alone, without
the number, fails there in two sequences. If the far end drops back to
training before any header of ours has arrived and we are then reset again,
it doesn't apply the second restart and can deliver one flit twice. If we
are reset twice while the far end stays in one training, we can go up on
its answer to the first restart, with free slots counted before the second,
and one credit is lost.

The protocol models assume, and the testbench checks, that a training lasts
far longer than the few cycles in which the top takes a replay request or a
restart entry, so restart entries never pile up in the RX FIFO, and that a
NoC reset lasts longer than a flit's flight over the channel and back, so no
flit from before the reset is taken after it.

Credits
~~~~~~~

Each VC has 32 receive slots at the far end. The top keeps per VC the credits
that its upstream NoC holds (granted and not yet spent) and the credits it may
still grant. It grants at most one credit per VC per cycle on
``pN_noc_in_credit`` while the link is up, and while credits may be granted.
An accepted ingress flit spends one held credit. A grant on the pins in one
cycle may be spent by a flit on the pins from the next cycle on, which is
what an upstream within the NoC's 400 ps input and output delays can do,
since it registers the grant. Ingress therefore checks a flit against a
second count that takes each grant two edges after the edge that launched
it, and a flit in the grant's own cycle can't spend it. An increase of the
far end's
cumulative dequeue count adds to the grantable credits. A flit spends its
credit once, at ingress, and never again on replay. While the link is down,
ingress still accepts flits on credits already granted.

After both ends leave reset and train, each VC may grant 32 credits.


Clocks, modes and resets
------------------------

Clocks
~~~~~~

The clocks below are all asynchronous to one another. The lane clocks of one
port come from that port's quad, so two ports are also asynchronous to each
other.

.. list-table:: SDC clocks (N is 0 to 3)
   :header-rows: 1

   * - Top
     - Partition
     - Source
     - Period
   * - ``noc_clk``
     - ``noc_clk``
     - port ``noc_clk``, after the top's test mux, one tree for both levels
     - 1.0 ns
   * - ``pN_lane_clk_a``
     - ``lane_clk_a``
     - port on the east edge, quad LC PLL
     - 2.0 ns
   * - ``pN_lane_clk_b``
     - ``lane_clk_b``
     - port on the east edge, quad ring PLL
     - 4.0 ns
   * - ``pN_lane_clk``
     - ``lane_clk``
     - generated (``-combinational``) on the clock switch output, master
       ``lane_clk_a`` in full and ``lane_clk_b`` in half
     - 2.0 ns or 4.0 ns
   * - ``ring_clk``
     - ``ring_clk``
     - port ``ring_clk``, after the top's test mux
     - 5.0 ns
   * - ``scan_clk``
     - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 10.0 ns

Setup uncertainty is 3% of each period (30, 60, 120, 150 and 300 ps) and hold
uncertainty is 10 ps. Each crossing family is bounded by
``set_max_delay -ignore_clock_latency`` together with ``set_false_path
-hold``, with a written reason, so that the skew between the bits of a Gray
pointer or a held field stays bounded. A clock group is used only for
``lane_clk_a`` and ``lane_clk_b`` of one port, which are exclusive behind the
switch.

Modes
~~~~~

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - full
     - ``test_mode = 0``, the b branch's gate enable in each port at 0
     - noc, ring, both lane sources, lane_clk from a
   * - half
     - ``test_mode = 0``, the a branch's gate enable in each port at 0
     - noc, ring, both lane sources, lane_clk from b
   * - shift
     - ``test_mode = 1``, ``scan_en = 1``
     - ``scan_clk`` only

Full is the main mode. Only the idle branch is held. The live enable is never
held at 1, because the static timer passes no edge through an ICG whose enable
is held at 1, and the lane registers would then go untimed. The flow times one
merged SDC with ``test_mode`` and ``scan_en`` free, and sign-off holds them
per mode. Ports with different rates need no separate mode, because the ports
are asynchronous to each other.

The test muxes for noc_clk and ring_clk sit once, at the top's clock roots,
so both levels share one tree in every mode. Each partition has test muxes on
lane_clk_a and lane_clk_b ahead of the switch, so that the switch's flops
are clocked in shift too.

Lane clock switch
~~~~~~~~~~~~~~~~~

Each branch of the switch is an ICG followed by an AND gate, and the two
branches are combined into lane_clk. CONTROL.rate is synchronized into the
domain of each source. A branch is enabled only once the other branch is known
to be closed, either because its ICG latch has taken the 0 at a falling edge of
its source after its enable fell, or because the stopped-source release (see
`Rate switch`_) has closed its AND gate. A flop on the falling edge of each
source follows the latch and is cleared by the release, and the other branch
waits for it through a synchronizer. We need the AND gate because the ICG's
latch keeps its enable while the clock rests high, so a PLL that stopped high,
even at the edge that cleared the enable, would leave the old branch at 1.

No high or low phase of lane_clk may be shorter than 1 ns during a switch in
either direction.

Rate switch
~~~~~~~~~~~

Software changes the rate in three steps: write CONTROL.rate, poll
STATUS[0] until it shows the new source, and only then stop the old PLL. The
link drops to training when the rate changes and comes back up by itself once
the far end runs at the same rate. If the old source has already stopped, the
switch releases it after 16 ring_clk cycles without an edge, and completes
whether the stopped clock rests high or low.

If the new source does not run yet, lane_clk stops until it does. This
happens after CONTROL.rate names a source that is not running, or after a
ring reset at half rate with lane_clk_a stopped. The lane domain, its status
bits, ``link_up`` and the TX lanes keep their last state until then, and the
link drops to training once the new source runs. Nothing is lost.

Resets
~~~~~~

Each domain has a reset pin, low active and asynchronous at the pin:
``noc_rst_n``, ``ring_rst_n`` and ``pN_lane_rst_n``. Inside, each passes a
three-stage reset synchronizer (``reset_sync``) in each clock domain that it
clears, and flops are reset synchronously, because the ASAP7 scan flops have
no asynchronous reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clears
     - Slowest clock
     - Minimum low time
   * - ``noc_rst_n``
     - the link layer of all ports on both clock sides (sequence numbers,
       acks, epochs, credit counts, replay and receive buffers, both sides of
       every FIFO and of ``credit_sync``), the NoC engines, the overflow
       bits of NOC_STATUS
     - lane_clk_b
     - 12 ns, and longer than a flit's flight over the channel and back
   * - ``pN_lane_rst_n``
     - the physical layer of port N (alignment, deskew, framing, CRC, the TX
       pipeline, training) and its restart number
     - lane_clk_b
     - 12 ns
   * - ``ring_rst_n``
     - the registers of the top and of all ports
     - ring_clk
     - 15 ns

Each minimum is three periods of the slowest clock that the reset must clear.
A low pulse of that length is seen by at least two rising edges of that clock
at any phase, which is what the first stage of the synchronizer needs. The
resets may be asserted and released in any order and may overlap. Each still
needs its minimum length. The behavior of the ports during and just after each
reset is given in the *Rinkite-NCB interface* document.

A synchronizer sees a reset only while its clock runs. At power-up lane_clk
can run at once, if the lane clock switch comes up on branch a, and at the
latest it starts once the ring registers hold their reset values and the
branch of lane_clk_b is known to be closed. When lane_clk_b
does not run, its branch can keep its power-up state until the stopped-source
release closes it, so the time counts from the rise of ``ring_rst_n``, since
a ring reset may be held long. It takes three ring_clk cycles for the ring
synchronizer (15 ns), 17 ring_clk cycles for the release of the source that
never ran (85 ns), and up to four lane_clk_a cycles for the synchronizer and
enable of branch a and the first gated edge (8 ns), 108 ns in all. Each
``pN_lane_rst_n`` and ``noc_rst_n`` must therefore stay low at power-up until
at least 120 ns after ``ring_rst_n`` has risen, the 108 ns and then their own
12 ns. ``noc_rst_n`` waits too,
because the NoC reset handshake needs the lane side of each port to answer,
and a handshake that starts before lane_clk runs can hold the power-up state
of both sides. Later resets need only their minimum, as long as lane_clk runs.

A lane reset alone takes the link down. The port retrains and resumes by a
replay from the last ack, so no accepted flit and no credit is lost. A ring
reset restores the registers' reset values, and the link follows as if those
values had been written. For example, a port running at half rate switches
back to lane_clk_a, because CONTROL resets to 0x0002.

A NoC reset is a restart of the near end, and what it loses is given in
`NoC restart`_. For example, if the far end holds flits 700 to 739
unacknowledged when our NoC reset comes, those 40 flits are lost, together
with everything in our buffers, and after the training both ends number
their flits from 0 again. NoC ingress takes no flit during the reset, since
the upstream NoC holds no credit until the link is up again.

NoC reset handshake
~~~~~~~~~~~~~~~~~~~

``noc_rst_n`` restarts the whole link layer of the port on both of its clock
sides. The noc side sets a restart request, which passes a synchronizer into
lane_clk. The lane side then stops sending headers (it trains), clears its
link-layer state and its side of both FIFOs and of ``credit_sync``, and
acknowledges. Only after the acknowledgement has come back does the noc side
clear its FIFO pointers and dequeue counters. It then drops the request, and
the lane side releases its state and drops the acknowledgement. ``port_rst``
stays asserted from the reset until the handshake has ended. While lane_clk
is stopped, the handshake waits, so no old flit, ack or credit reaches the NoC.

Latency and throughput
----------------------

Throughput
~~~~~~~~~~

A port sends 384 bits of payload per link flit, one link flit every two
lane_clk cycles. That is 96 Gb/s at full rate and 48 Gb/s at half rate, or
0.75 and 0.375 NoC flits per ns. Ingress and egress each take one 128-bit flit
per noc_clk cycle (128 Gb/s), so the NoC side has a third in hand at full
rate. The RX FIFO receives at most one entry every 4 ns at full rate, and the
top pops one in at most 3 ns.

Fixed latencies
~~~~~~~~~~~~~~~

Two latencies have limits, and both are counted with every register on the
path and the worst synchronizer phase. A synchronizer counts as three cycles
of its destination clock, two stages and up to one cycle of phase.

.. list-table:: Latency budgets
   :header-rows: 1

   * - Path
     - Budget
     - Worst, full / half
     - Limit, full / half
   * - Credit return
     - 2 noc (dequeue pulse, counter) + 7 lane (synchronizer 3, wait for the
       next word 0 up to 2, build, output register)
     - 16 / 30 ns
     - 25 / 45 ns (5 noc + 10 lane)
   * - Nak to replay
     - 5 lane (input register, deskew, word 1, CRC, decision) + 7 noc
       (synchronizer 3, rewind, SRAM read, pack, FIFO write) + 7 lane
       (synchronizer 3, FIFO read, build, output register, a flit in
       progress up to 2)
     - 31 / 55 ns
     - 36 / 64 ns (14 lane + 8 noc)

The margins are 9 and 15 ns for the credit return and 5 and 9 ns for the
replay. The credit return is measured from the noc_clk edge that launches
``pN_noc_out_valid`` with the flit to the lane_clk edge that launches word 0
of the first link flit whose credit field counts it onto
``pN_lane_tx_data``. The replay latency is measured from the lane_clk edge at
which the port samples word 1 of the flit carrying the nak from
``pN_lane_rx_data`` to the lane_clk edge that launches word 0 of the first
replayed link flit onto ``pN_lane_tx_data``.
Both are taken with zero lane skew, and the testbench sweeps the phases of
the clocks against each other.

A replay also drops the stale TX FIFO entries, at most four at one per
lane_clk cycle. This runs in parallel with the replay request's crossing. At
half rate the drain takes 16 ns, while the first replayed entry reaches the
lane side no sooner than 19 ns after the decision (7 noc_clk cycles at the
top and a synchronizer of 3 lane_clk cycles back), so the drain adds
nothing. The latency runs
check this with a full TX FIFO at half rate.

Credit loop
~~~~~~~~~~~

A VC has 32 receive slots at the far end, so it can move at most 32 flits per
credit loop, from a credit granted to the upstream NoC until the far end's
dequeue of that flit has come back as a new credit. Counted the same way as
the budgets above, the loop is about 75 ns on chip at full rate.

.. list-table:: Credit loop at full rate (estimate)
   :header-rows: 1

   * - Step
     - Cycles
     - ns
   * - ingress to word 0 out, near end
     - 6 noc + 8 lane
     - 22
   * - word 1 in to egress, far end
     - 5 lane + 8 noc
     - 18
   * - credit return, far end
     - 2 noc + 7 lane
     - 16
   * - word 1 in to credit grant, near end
     - 5 lane + 6 noc
     - 16
   * - on chip
     - 22 noc + 25 lane
     - 72

With the testbench's link model, which adds a 25 ns channel each way, the
loop is about 125 ns. One VC then carries at most 32 / 125 = 0.26 flit/ns,
and full rate needs 0.75 flit/ns, so at least three VCs must be busy. Three
VCs cover 96 flits, or 128 ns of full-rate traffic, which is just over the
loop. Two VCs cover only 85 ns and reach about 65 Gb/s. At half rate the
loop grows to about 172 ns and needs 64.5 flits in flight, so three VCs are
needed there too. The workload run spreads its traffic over all eight VCs,
and the three-VC run sits on this boundary.

Replay window and timer
~~~~~~~~~~~~~~~~~~~~~~~

Every flit in the replay buffer still holds a credit. The far end dequeues
a flit only after accepting it, and its ack leaves in the same header as the
dequeue count or in an earlier one. So at most
8 x 32 = 256 flits are ever waiting for an ack, half of the 512-flit window,
and ingress never finds the replay buffer full.

The replay timer must run longer than the round trip from sending a flit to
receiving its ack. The ack is made in the far end's lane domain and leaves in
its next header, so the round trip is about 22 lane_clk cycles on chip plus
the channel both ways. With the testbench's 25 ns channel that is about 47
cycles at full rate and 35 at half rate, well under the reset value of 256
cycles (0x0100). For another channel, REPLAY_TIMER must be set above
``22 + 2 * channel_ns / lane_period_ns`` cycles. These figures are estimates
until the latency runs have measured the loop.

Floorplan
---------

Outline
~~~~~~~

The die is about 135 um wide and 610 um tall (4.5:1). The four partitions,
64 by 142 um each, are stacked along the east edge that faces the transceiver
column, ``u_port0`` at the north. They stand 3 um in from the east edge and
have 12 um routing channels between them. Each partition has its lane pins
and lane clocks on its east edge, the ring in on its north and out on its
south edge, and its NoC-side pins on its west edge, with ``ring_clk`` and
``scan_clk`` beside ``noc_clk`` in the middle of that edge. Partition pins
are on M6.
Each lane port of the top sits on the M6 track of the partition pin that it
feeds, so that its net crosses the 3 um edge space as a straight wire. The
edge space has rows of its own, 32 sites from two sites east of the
partition to the core edge, with a tap cell at each end. Each lane port gets
one buffer there, in the row of the partition pin that it feeds, so no lane
net crosses a partition. The floorplan keeps placement out of the strip until
the buffers are placed with the clock tree. The ring, test and scan ports on
the north and south edges stay west of the partitions.

West of each partition lies its port's band of the top, about 67 um wide and
in front of the partition. The NoC ports of port N leave the west edge in
front of band N. The ring enters at the north edge and leaves at the south
edge toward the next bridge, and ``noc_clk`` and ``noc_rst_n`` enter at the
middle of the west edge.

.. list-table:: One band, west to east
   :header-rows: 1

   * - Strip
     - Width (um)
     - Contents
   * - port strip
     - 3
     - NoC port registers of port N
   * - halo
     - 2
     - keep-out west of bank 0
   * - replay bank 0
     - 16.72
     - ``fakeram_256x128``, MY, pins east
   * - middle channel
     - 12
     - ingress, the side array, packer, retry and credits, with the halos of
       both banks
   * - replay bank 1
     - 16.72
     - ``fakeram_256x128``, R0, pins west
   * - register files
     - 8.36
     - four ``fakeregfile_128x64`` in one column, MY, pins east
   * - east channel
     - 8
     - RX write side, egress read side and the partition interface, with the
       halo of the column
   * - total
     - 66.8
     -

Both replay banks face the middle channel, and the register files face the
east channel. Bank 1 and the register files abut on their pinless sides. The
register file column is 4 x 33.6 um plus three 2 um gaps, 140.4 um, which fits
the 142 um partition that it faces. The banks are 84 um tall, so about 68 um
of each band's height is free of macros beside them. Each SRAM input keeps
room for about five hold buffers near its pin.

The outline adds up as follows. Across, a 1 um margin for the NoC pins, the
67 um band, the 64 um partition and the 3 um strip make 135 um. Down, 4 x 142
um of partitions, 3 x 12 um of channels and 3 um at each end make 610 um.

Utilization at each level is its own placed cells and SRAMs over the core area
that it owns, which for the top is its core less the four partitions. Both
levels start at 52%.

Sizes
~~~~~

Every NoC flit carries 4 bits (VC and last) beyond the 128-bit SRAM word. The
replay buffer keeps them in a 512 x 4 flop array, and ``rx_buffer`` needs only
the last bit (the VC is given by the address), in a 256 x 1 array. That is
2,304 side bits per port and 9,216 flops in the top, which the original
estimate of 17,000 cells for the top did not count. With their row gating and
read multiplexers (two 256-entry reads of 4 bits and one 256-entry read of 1
bit per port and cycle), the top's own logic was planned at about 28,000
cells. The first synthesis gave 45,942 cells, of which 15,875 are flops and
3,096 are clock gates (one per side-array row). Gating the replay side array
by pairs of flits and holding some wide registers inverted brought it to
42,013 cells with 2,072 clock gates. The RTL after release 1.2 puts a clock
gate in front of every SRAM clock pin, and ingress keeps a second count of
the credits that it may spend per VC. The netlist now holds 43,680 cells, of
which 16,151 are flops, 2,112 clock gates and 6,301 inverters. The inverters
are there because the kit's flops have only an inverted output and synthesis
keeps register polarity for the scan swap and the equivalence check. The
specification plans 17,000 cells for the top's own logic and its size check
allows 1.5 times that (25,500), so the top fails the check with 43,638
counted cells. The outline was corrected from these figures (see
Floorplan).

.. list-table:: Area at 52% (the SRAM figures are from the fakeram LEF)
   :header-rows: 1

   * - Item
     - um2
   * - die, 135 x 610
     - 82,350
   * - four partitions, 4 x 64 x 142
     - 36,352
   * - top's own area
     - 45,998
   * - 8 replay banks, 16.72 x 84 each
     - 11,236
   * - 16 register files, 8.36 x 33.6 each
     - 4,494
   * - top cells allowed at 52% (0.52 x 45,998 less the SRAMs)
     - 8,189
   * - 9,216 side-bit flops as SDFHx1 (0.3645 each)
     - 3,359
   * - hold buffer room, 5 per SRAM input as BUFx2 (3,408 inputs)
     - 1,242
   * - left for the rest of the top's cells
     - 3,588
   * - partition cells allowed at 52% (0.52 x 9,088)
     - 4,726

The partition's allowance comes to 0.18 um2 per cell for 26,000 cells. The
top's remainder comes to about 0.2 um2 per cell for the roughly 18,800 cells
that are not side-bit flops. Both are plausible for ASAP7 logic with this
share of flops, and the first synthesis will confirm or correct them.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 5b4e165. Later changes need a reason from a
sign-off report, a review finding or a failing test, and each names it.
The frozen RTL synthesizes to the sizes below, and the die outlines are the
ones that 52% utilization of each level's own cells and SRAMs gives.

.. list-table:: Frozen sizes
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Die (um)
     - Core (um)
   * - ``ncb_port``
     - 28,553
     - 6,977
     - 63.936 x 139.320
     - 61.776 x 137.160
   * - ``ncb_top``, own cells
     - 42,013
     - 15,927
     - 137.268 x 599.400 (4.37 to 1)
     - 135.108 x 597.240

Routing layers
~~~~~~~~~~~~~~

The partitions route M1 to M6 and the top M1 to M7. The SRAMs block M1 to M4,
and M5 and M7 run north-south, so all east-west buses that cross a macro run
on M6 alone. The plan kept the top's M6 straps off the macros for this
reason, but the register file columns then had no M6 to join their M5 straps
to the M7 supply, and the drop reached 231% (see Power grid). The core's M6
straps now cross the SRAMs at the partition's pitch of 5.4 um, which takes 2
of every 84 M6 tracks, about 50 of the 2,190 over a register file column.

.. list-table:: East-west nets over the register file column of one band
   :header-rows: 1

   * - Group
     - Nets
   * - TX FIFO write (valid, ready, count, 384 data, 9 VC, 3 last, seq, epoch)
     - 412
   * - replay request (epoch, seq, restart)
     - 13
   * - far end's ack and credits (``rx_ack``, ``rx_credit``)
     - 58
   * - ``rx_restart``, ``rx_epoch``, ``link_up``, ``port_rst``
     - 5
   * - egress to the west edge (valid, 128 data, VC, last, 8 credits)
     - 141
   * - total
     - 629

M6 has a 64 nm pitch, so the 140 um column offers about 2,190 tracks and the
crossing takes 29% of them. The same nets also cross replay bank 1, whose
84 um give about 1,310 tracks (48%), and part of the bus can go round the bank
through the free height of the band. Over bank 0 only ingress and egress
cross, 282 nets.

A third of the M7 tracks over the whole die is kept free for the FPGA's long
lines. Across 135 um, M7 (64 nm pitch) has about 2,110 tracks, of which about
700 are kept and about 1,400 remain for the top's straps, the noc_clk trunk
and its north-south signals.

Power grid
----------

The partition grid has M1 and M2 rails with M5 and M6 straps, and its supply
pins are on M6. The top has the same M1 and M2 rails and M5 and M6 straps,
which run across the SRAMs and their halos too, and M7 straps over the whole
die. The M5 straps land on the SRAMs' M4 supply pins, and the M6 straps join
them to M7 above every SRAM. Each M7 pair sits in the middle of the 2.048 um
gap between two of the fabric's kept stripes (offset 0.6 um, pitch 12.288 um).
At an offset of 0.3 um every VSS strap but the first fell 0.028 um from a kept
stripe, under the M7 spacing, and the grid generator left it out without a
warning, so the grid stage now fails unless the M7 straps come in pairs. The
supply is fed on M7, where the fabric's grid lands on the top's straps.

The static IR drop limit of 3% per rail is split into 1.0% inside the
partition and 2.0% at the top, because the two drops add at a partition's
cells. At the 0.63 V corner this is 6.3 and 12.6 mV of 18.9 mV. The SRAMs are
taken at 5 mW per ``fakeram_256x128`` and 3 mW per ``fakeregfile_128x64``, 22
mW per band and 88 mW (140 mA) for the die. The cells' power comes from the
workload run's activity, and since the SRAM Liberty is typical only, all power
and IR figures of the top are estimates.

Clock trees
-----------

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Port registers from the mean arrival
   * - noc_clk
     - at most 600 ps at the registers of both levels
     - 80 ps per level, 100 ps across levels
     - 50 ps
   * - lane_clk
     - at most 420 ps through the switch, in both modes
     - 80 ps
     - 100 ps full, 200 ps half
   * - ring_clk
     -
     - 80 ps
     - 250 ps
   * - scan_clk, in shift
     -
     - 80 ps over the registers of both levels
     - 500 ps

The port register limit is 5% of the clock's period. The noc_clk tree starts
at the test mux, which sits beside the ``noc_clk`` port in the middle of the
west edge. The top's registers get a tree of LVT buffers. The partitions get
a trunk of their own, with a root buffer beside the mux and one buffer north
and one south, each feeding two partitions. The tree builder would otherwise
reach the partition pins through as many levels as a register, and then
delay every top register by the partition's own latency on top of that. The
flow then adds delay buffers ahead of the trunk, or ahead of the top's tree,
until a partition register arrives within 15 ps of the top registers' mean
at SS, taking the partition's latency from its timing view. In the first
run, the top registers averaged 437 ps before this balancing and 538 ps after
it, and the partition registers about 529 ps. The NoC ports run along the
whole 610 um west edge and must stay within 50 ps.

Every SRAM clock pin has a clock gate of its own (ICGx5 in LVT), placed just
outside the macro's halo in front of the pin and enabled by that pin's
enable, so a macro sees a clock edge only in a cycle that reads or writes
it. The gates are joined to the tree after it has been built, rather than
on a separate macro tree, which clocked the SRAMs 150 ps ahead of the flops
that they talk to. A gate delays its macro pin by about 60 ps at SS, so each
gate is tried on the leaf net of the nearest flop and on the nets one and
two buffers up, and is kept where the macro pin lands closest to the mean
arrival at the registers that drive its inputs. Two buffers up is taken
only where the gate's enable keeps 40 ps of setup at placement. The
register files' gates end there. The replay banks' enables end the top's
deepest logic cone, and those gates stay one buffer up or on the leaf.

In shift, scan_clk reaches each partition three ways: through the noc_clk
test mux and trunk, through the ring_clk test mux and trunk, and through the
scan trunk to the ``scan_clk`` pin, which feeds the lane tree. The three
pins sit side by side in the middle of the partition's west edge, so the
three trunks take the same way and scale alike from SS to FF. The
partition's own sign-off times the three pins as one clock at one time. The
scan trunk starts from the net of the noc_clk test mux's scan
leg, so the three ways share the path from the ``scan_clk`` port to the
muxes and a path between two of a partition's trees counts the 5% OCV only
behind that point. The clock tree stage balances the legs on placement
estimates, which missed the routed arrivals by up to 130 ps, so the ECO stage
on the routed layout measures them again on extracted wires at SS and FF.
It takes the mean arrival of the top's own noc and ring registers, and for
each partition each pin's arrival plus the partition's own latency behind
that pin at that corner (which the partition's flow writes beside its
timing views). It then moves delay cells on the shift-only legs (the test
muxes' scan inputs, the scan trunk's branches and delay cells), ahead of the
top's own noc_clk tree and on the noc and ring trunks' branches, until all
of these groups meet at both corners. It does so in two rounds, the second
planned from the effect that the first round's cells had on the extracted
wires. The same stage adds a delay cell ahead of each noc_clk leaf that
starts more than 70 ps before the top's latest register or SRAM clock pin.

The registers behind a partition's three pins are only balanced as groups,
so the top delivers the pins at different times, and its trunks add 5% OCV
to every path between two of them. The partition's shift repair therefore
keeps extra hold margin on the paths between its trees, by direction, and
pads its lane inputs as if they came 25 ps early. These margins live in the
flow's repair only, and the sign-off constraints are unchanged.

The repairs keep 10 ps of setup and 5 ps of hold, and the ECO on the routed
layout repairs each mode once more on extracted wires. At the top that ECO
aims for 40 ps of setup and 12 ps of hold in full and half mode. Sign-off's
extraction read the top's worst setup up to 12 ps below the flow's, while
flat timing reads the top's hold at FF as the flow does. Shift keeps 5 ps
there, because it is repaired first and its hold buffers at D pins sit on
functional paths. Padded to 12 ps as well, they took 9 ps of full-mode
setup. The partition's ECO keeps 8 ps of hold in full and half for its NoC
inputs into the TX FIFO entries, which bound both its setup and its hold.

Each lane_clk tree starts at its partition's east edge. The lane clock pins
go through the test muxes into the switch, and the tree is built from the
switch output. The insertion and skew targets hold in full and half mode
alike.

The top reads one timing view per corner for each partition, and the lane
clock's master differs by mode. The views are therefore written with both lane
clocks live, and our flat timing across both levels judges each mode.

Scan
----

SDFH scan flops are swapped in after the floorplan and stitched by location
after the first global placement, one set of chains per clock root. No chain
crosses a level, and none ends on a synchronizer's first stage. The clock
switch's enable flops, its falling-edge flops and the release stages have
asynchronous clears or sets and no scan twin, so they stay off the chains.
The release flops in the ring domain are on the ring chain, and test mode
holds their clears off. Hold in shift mode across the trees of one level is
repaired in the flow.

Once the clock tree is built, each chain is stitched again in a new order,
with the same flops, ends and ports. Its flops are taken leaf by leaf, and a
gated flop counts under the leaf that clocks its gate, so most shift steps
join two flops on one leaf net. Stitched by location alone, the top's
chains stepped from one leaf or gate to another at about two thirds of their
flops, and the repair after the tree put 1,604 hold buffers in front of scan
inputs.

In test mode each lane branch of the clock switch opens only after two
scan_clk edges, when its release stages have taken the 0. A tester therefore
gives two scan_clk pulses with ``test_mode`` and ``scan_en`` at 1 before the
first shift that counts. The noc and ring chains shift from the first edge.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Clock roots
     - Planned flops per chain
   * - ``ncb_port``
     - 8
     - 0 to 4 lane_clk, 5 and 6 noc_clk, 7 ring_clk
     - about 1,100 on noc_clk
   * - ``ncb_top``
     - 12
     - 0 to 10 noc_clk, 11 ring_clk
     - about 1,550 on noc_clk

With four partitions this makes 44 chains and 44 scan ports each way. No chain
may hold more than 2,000 flops. The partition's noc_clk side has about 2,200
flops and the top's about 17,000, which sets the chain counts above. The
actual lengths are reported by the scan check.
