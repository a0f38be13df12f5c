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

This section of the specification fixes the link format, the protocol rules
and the interfaces between the levels. The clocking, floorplan and budget
derivations follow in later sections.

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
     - 0 idle, 1 data, 2 marker, 3 reserved (handled as idle)
   * - [3:2]
     - count
     - slots in use, 0 to 3, packed from slot 0; 0 in an idle flit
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
     - the sender has applied our restart in this training
   * - [306:259]
     - free
     - 6-bit free receive slots of VC ``v`` at bits ``[264+6v:259+6v]``
   * - [479:307]
     - reserved
     - 0

While training, a port sends a repeating group of four link flits: one marker
flit followed by three idle flits (eight lane words). The idle flits carry
ack 0, nak 0 and credits 0 and are ignored by a training receiver.

Lane alignment and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

The PCS delivers each lane's 64-bit words already block aligned. During
training each lane searches its own words for ``MARKER(k)``. A lane locks after
four markers spaced exactly eight words apart. Once every lane is locked, the
deskew unit delays each lane by the number of words that it leads the latest
lane, so that the four markers leave the deskew unit in the same cycle. The
skew that can be removed is ``DESKEW_DEPTH - 1`` words (3 words at the
planned depth of 4, which is 6 ns at full rate and 12 ns at half rate). A
larger skew keeps the port in training and is shown in its status register.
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
     - accept slots ``e - s`` to ``n - 1``; ``e`` advances past them; the nak
       state ends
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
sent.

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
flushes its own stale stages and writes the replayed flits with the new epoch.
The first replayed link flit carries flits ``E`` and ``E+1`` from one read of
both replay banks.

Loss of lock and retraining
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link drops to training on any of: eight consecutive flits with a bad CRC,
four replays without ack progress, a good marker flit with ready 0 while up,
a lane reset, a rate switch, link enable cleared, or the NoC reset handshake
of its own port. A training port sends marker groups. It sets ready once its
lanes are locked, deskewed and framed and it has received two good marker
flits. It goes up when it is ready and receives a good marker with ready set,
and, if its own restart flag is set, with restart_seen set too. A marker with
ready set that arrives while up is ignored.

After a retrain without a restart, the link resumes by a replay from ``A``.
The far end drops whatever it had already accepted as duplicates.

NoC restart
~~~~~~~~~~~

A NoC reset restarts the near end's link layer. After it, the near end sends
markers with restart set until it is up again. The far end applies a restart
once in a training, at the first good marker with restart set: it sets its
expected sequence to 0, latches its free receive slots (below) and restarts its
dequeue counts at 0, and sets restart_seen in its own markers.

When a training in which either end restarted ends, the lane domain writes a
restart entry into the RX FIFO. It carries the far end's free slots, taken
from the marker that brought the link up, and the new replay epoch. The
top, on that entry, discards every flit in its replay buffer (sent or not),
restarts its sequence numbers at 0 and sets each VC's grantable credits to the
far end's free slots less the credits that its upstream NoC still holds.

A restart loses the flits that the far end had accepted from its NoC and not
yet had acknowledged, and the flits in the restarting end's own buffers.
Flits that the far end had acknowledged are delivered.

Free receive slots are computed in the lane domain per VC as
``32 - (received - base)``, where ``received`` counts flits accepted on the VC
and ``base`` is the synchronized dequeue count at the last restart. The
credit field of every header is ``dequeued - base``.

Credits
~~~~~~~

Each VC has 32 receive slots at the far end. The top keeps per VC the credits
that its upstream NoC holds (granted and not yet spent) and the credits it may
still grant. It grants at most one credit per VC per cycle on
``pN_noc_in_credit`` while the link is up, and while credits may be granted.
An accepted ingress flit spends one held credit. An increase of the far end's
cumulative dequeue count adds to the grantable credits. A flit spends its
credit once, at ingress, and never again on replay. While the link is down,
ingress still accepts flits on credits already granted.

After both ends leave reset and train, each VC may grant 32 credits.

Partition interface
-------------------

.. list-table:: ncb_port ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - lane_clk_a, lane_clk_b
     - in
     - 1
     -
     - lane clocks from the quad (500 and 250 MHz)
   * - lane_rst_n
     - in
     - 1
     - async
     - lane reset, low active
   * - lane_rx_data
     - in
     - 256
     - lane_clk
     - received lane word
   * - lane_tx_data
     - out
     - 256
     - lane_clk
     - transmitted lane word, from a register
   * - noc_clk, noc_rst_n
     - in
     - 1
     -
     - NoC clock (after the top's test mux) and NoC reset, low active
   * - ring_clk, ring_rst_n
     - in
     - 1
     -
     - ring clock (after the top's test mux) and ring reset, low active
   * - ring_in_valid, ring_in_data
     - in
     - 1, 16
     - ring_clk
     - ring from the north
   * - ring_out_valid, ring_out_data
     - out
     - 1, 16
     - ring_clk
     - ring to the south, from registers
   * - scan_clk, scan_en, test_mode
     - in
     - 1
     -
     - test clock, shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 8
     - scan_clk
     - chains: 0 to 4 lane_clk, 5 and 6 noc_clk, 7 ring_clk
   * - port_rst
     - out
     - 1
     - noc_clk
     - holds the port's NoC engine at the top in reset
   * - link_up
     - out
     - 1
     - noc_clk
     - the link is up
   * - rx_valid, rx_ready
     - out, in
     - 1
     - noc_clk
     - RX FIFO head valid; pop
   * - rx_restart
     - out
     - 1
     - noc_clk
     - the head is a restart entry
   * - rx_count
     - out
     - 2
     - noc_clk
     - accepted slots in the head, packed from slot 0
   * - rx_data
     - out
     - 384
     - noc_clk
     - slot ``j`` at ``[128j+127:128j]``
   * - rx_vc, rx_last
     - out
     - 9, 3
     - noc_clk
     - slot ``j`` VC at ``[3j+2:3j]``, last at ``[j]``
   * - rx_ack
     - out
     - 10
     - noc_clk
     - far end's cumulative ack
   * - rx_credit
     - out
     - 48
     - noc_clk
     - far end's cumulative dequeue counts, or its free slots in a restart
       entry
   * - rx_epoch
     - out
     - 2
     - noc_clk
     - new replay epoch, in a restart entry
   * - replay_epoch, replay_seq, replay_restart
     - out
     - 2, 10, 1
     - noc_clk
     - replay request: epoch, start ``E``, and whether it comes from a restart
   * - tx_valid, tx_ready
     - in, out
     - 1
     - noc_clk
     - TX FIFO write; space available
   * - tx_count, tx_data, tx_vc, tx_last
     - in
     - 2, 384, 9, 3
     - noc_clk
     - slots, as for RX
   * - tx_seq, tx_epoch
     - in
     - 10, 2
     - noc_clk
     - sequence number of slot 0; epoch the entry was written in
   * - deq_valid, deq_vc
     - in
     - 1, 3
     - noc_clk
     - one NoC flit of that VC left egress

All ``rx_*`` fields are the RX FIFO's head and are valid with ``rx_valid``.
An entry is written for every good data or idle flit while the link is up
(with ``rx_count`` 0 when no slot was accepted), and one restart entry at the
end of a training with a restart. The RX FIFO cannot overflow, because the
top pops an entry in at most three noc_clk cycles and the lane domain writes
at most one every two lane_clk cycles.

Replay request outputs change together, in one noc_clk cycle, after the epoch
has passed a synchronizer and ``E`` has been sampled. The top acts when
``replay_epoch`` differs from its own epoch. With ``replay_restart`` set, it
stops writing the TX FIFO until it pops the restart entry, which carries the
same epoch.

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

Top interface
-------------

.. list-table:: ncb_top ports (N is 0 to 3)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - noc_clk, noc_rst_n
     - in
     - 1
     -
     - 1 GHz NoC clock and reset
   * - pN_noc_in_valid, pN_noc_in_data, pN_noc_in_vc, pN_noc_in_last
     - in
     - 1, 128, 3, 1
     - noc_clk
     - ingress flit
   * - pN_noc_in_credit
     - out
     - 8
     - noc_clk
     - one credit per VC per cycle to the upstream NoC
   * - pN_noc_out_valid, pN_noc_out_data, pN_noc_out_vc, pN_noc_out_last
     - out
     - 1, 128, 3, 1
     - noc_clk
     - egress flit
   * - pN_noc_out_credit
     - in
     - 8
     - noc_clk
     - one credit per VC per cycle from the downstream NoC
   * - pN_lane_clk_a, pN_lane_clk_b, pN_lane_rst_n
     - in
     - 1
     -
     - lane clocks and reset of port N
   * - pN_lane_rx_data, pN_lane_tx_data
     - in, out
     - 256
     - pN_lane_clk
     - lane words
   * - ring_clk, ring_rst_n
     - in
     - 1
     -
     - 200 MHz ring clock and reset
   * - ring_in_valid, ring_in_data
     - in
     - 1, 16
     - ring_clk
     - ring from the previous bridge
   * - ring_out_valid, ring_out_data
     - out
     - 1, 16
     - ring_clk
     - ring to the next bridge
   * - scan_clk, scan_en, test_mode
     - in
     - 1
     -
     - test
   * - scan_in, scan_out
     - in, out
     - 44
     - scan_clk
     - chains 0 to 10 noc_clk and 11 ring_clk of the top; chains
       ``12+8N`` to ``19+8N`` of port N

Egress starts with no NoC credits. The downstream NoC grants them with
``pN_noc_out_credit`` after reset, and egress sends a flit on a VC only while
it holds a credit for it.

Register ring
-------------

The ring is 16 bits wide and runs from ``ring_in`` through the top's node and
the partitions ``u_port0`` to ``u_port3`` to ``ring_out``. Each node
registers every word, so a word takes one ring_clk cycle per node. A
transaction is a header word followed by a data word on the next cycle.

.. list-table:: Ring header word
   :header-rows: 1

   * - Bits
     - Field
   * - [15:14]
     - op: 0 read, 1 write, 2 read response, 3 write response
   * - [13:11]
     - hops: 0 addresses the next node
   * - [10:8]
     - reserved, passed on
   * - [7:0]
     - register address

A node that receives a read or write with hops 0 executes it and passes on a
response with the same header but for the op. A read response carries the
register's value as its data word. A write response carries the written
data. A node that receives a request with hops above 0 passes it on with hops
less one. Responses pass unchanged. So hops 0 is the top's node and hops
``N+1`` is port N. A request that no node takes leaves on ``ring_out`` with
hops wrapped. A write to a read-only or unused address changes nothing, and a
read of an unused address returns 0.

.. list-table:: Port registers (hops N+1)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CONTROL
     - RW
     - 0x0002
     - [0] rate: 0 lane_clk_a (full), 1 lane_clk_b (half); [1] link enable
   * - 0x01
     - REPLAY_TIMER
     - RW
     - 0x0100
     - replay timeout in lane_clk cycles; the hardware uses at least 32
   * - 0x02
     - STATUS
     - RO
     -
     - [0] clock in use is b; [1] branch a enabled; [2] branch b enabled;
       [3] link up; [4] all lanes locked; [5] deskew out of range;
       [6] NoC restart handshake busy; [7] source a stopped; [8] source b
       stopped
   * - 0x03
     - CRC_ERRORS
     - RO
     - 0
     - flits with a bad CRC, wrapping
   * - 0x04
     - REPLAYS
     - RO
     - 0
     - replays started, wrapping
   * - 0x05
     - RETRAINS
     - RO
     - 0
     - trainings entered from the up state, wrapping
   * - 0x07
     - ID
     - RO
     - 0x4E50
     - constant

.. list-table:: Top registers (hops 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4E54
     - constant
   * - 0x01
     - SCRATCH
     - RW
     - 0x0000
     - no function
   * - 0x02
     - NOC_STATUS
     - RO
     -
     - [3:0] link up of port 0 to 3; [7:4] port_rst of port 0 to 3;
       [11:8] ingress overflow of port 0 to 3 (sticky until NoC reset)

The counters count in the lane domain in Gray code and are sampled in
ring_clk, so a read returns a value that the counter held within the last
three ring_clk cycles. A read of STATUS and a change of the bit in the same
cycle return the old or the new value.

Rate switch
~~~~~~~~~~~

Software changes the rate in three steps: write CONTROL.rate, poll
STATUS[0] until it shows the new source, and only then stop the old PLL. The
link drops to training when the rate changes and comes back up by itself once
the far end runs at the same rate. If the old source has already stopped, the
switch releases it after 16 ring_clk cycles without an edge, and completes
whether the stopped clock rests high or low.
