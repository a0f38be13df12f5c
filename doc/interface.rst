Rinkite-NCB interface
=====================

This document gives what is seen at the ports of ``ncb_top`` and ``ncb_port``
and through the register ring. The link format and the protocol rules behind
the ports are in the *Rinkite-NCB specification* (sections Link format and
Link protocol), and the clocks, modes and reset lengths are in its section
Clocks, modes and resets.

Top ports
---------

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
it holds a credit for it. The downstream NoC may hold at most 255 credits per
VC granted to egress and not yet used.

NoC transfers
~~~~~~~~~~~~~

A flit is taken at ingress in every noc_clk cycle in which
``pN_noc_in_valid`` is high. The upstream NoC may send a flit on VC ``v`` only
while it holds a credit for ``v``. A credit granted on ``pN_noc_in_credit[v]``
in one cycle may be spent from the next cycle on. A flit that arrives on a VC
for which the upstream NoC holds no credit is discarded, takes no sequence
number and sets the port's ingress overflow bit in NOC_STATUS.

Egress sends at most one flit per cycle. Flits of one VC leave in the order in
which they entered the far end's ingress, each exactly once and with its VC
and last bit, as long as neither end has had a NoC restart in between. The
order between VCs is free. Egress picks one VC per cycle, in round-robin order
among those with a flit waiting and a credit, so such a VC is picked after at
most seven flits of other VCs. A picked flit reaches the pins a fixed time
later. For a lone flit waiting on VC ``v``, a credit on
``pN_noc_out_credit[v]`` in cycle ``c`` puts the flit on
``pN_noc_out_valid`` in cycle ``c+5``. A credit received on
``pN_noc_out_credit[v]`` may be used from the next cycle on.

``pN_lane_rx_data`` is sampled at every rising edge of the port's lane_clk,
and ``pN_lane_tx_data`` comes straight from a register in that clock.

Partition ports
---------------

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

The top asserts ``tx_valid`` only in a cycle in which ``tx_ready`` is high,
and ``rx_ready`` with ``rx_valid`` low has no effect. While ``port_rst`` is
asserted, the top neither pops the RX FIFO nor writes the TX FIFO and sends
no ``deq_valid``, whatever ``rx_valid`` and ``tx_ready`` show.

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
its hops less five, for the next bridge. A write to a read-only or unused address changes nothing, and a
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
     - [0] rate: 0 lane_clk_a (full), 1 lane_clk_b (half); [1] link enable;
       [15:2] read 0, writes ignored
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
     - flits with a bad CRC received while the link is up, wrapping
   * - 0x04
     - REPLAYS
     - RO
     - 0
     - replays started, including the one at a link-up after a retrain
       without a restart, but not the end of a training with a restart;
       wrapping
   * - 0x05
     - RETRAINS
     - RO
     - 0
     - trainings entered from the up state, wrapping. A ring reset clears
       the counters, and a retrain that it causes is not counted.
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

Ports during and after reset
----------------------------

No port accepts a transfer while the logic behind it is in reset. We count
the first rising edge of a domain's clock after its reset pin rises as edge 1.
The reset synchronizer lets its domain run from edge 4 or 5, depending on the
phase of the pin against the clock. So a transfer sampled at edge 3 or earlier
is discarded, one at edge 5 or later is taken, and one at edge 4 may be either.
Going into reset takes as long: outputs reach the state in the table below by
the fourth rising edge after the reset pin falls (three synchronizer stages
and the output register).

A port's TX lanes are cut wherever they stand when its physical layer is
reset (a lane reset, CONTROL.link enable cleared, or a rate switch). They
send 0 from then on, so the last flit may be cut short and the far end counts
it in CRC_ERRORS. Every other change of state, including the NoC reset
handshake and a ring reset, takes effect at a flit boundary, so the far end
sees only whole flits with good CRCs.

.. list-table:: Ports in reset
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``noc_rst_n``
     - ``pN_noc_in_credit`` and ``pN_noc_out_valid`` low, ingress flits
       discarded, ``pN_noc_out_credit`` not counted, ``port_rst`` high at
       every partition
     - ``pN_noc_out_credit`` is counted from edge 5 (edge 4 either), also
       while ``port_rst`` is still high. Ingress flits are discarded without
       setting the overflow bit until ``port_rst`` falls. ``port_rst`` falls
       when the port's handshake has ended. Credits are granted upstream once
       the link is up.
   * - ``pN_lane_rst_n``
     - ``pN_lane_tx_data`` at 0, ``pN_lane_rx_data`` ignored, ``link_up`` of
       port N low
     - the port sends marker groups and trains, then resumes by a replay
   * - ``ring_rst_n``
     - ``ring_out_valid`` low, words on ``ring_in`` discarded, registers at
       their reset values
     - a header word is taken from edge 5 (edge 4 either), with its data word
       on the next edge. CRC_ERRORS, REPLAYS and RETRAINS of a port read 0
       until its lane_clk has run and its lane side has cleared them.

Egress keeps its downstream credits through a port's handshake, because the
downstream NoC grants them once after its own reset and would not grant them
again.

Where requests meet
-------------------

.. list-table:: Outcomes of requests on one resource
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - replay bank (one single-port SRAM per sequence bit 0)
     - ingress write and packer read in one cycle
     - The read takes the SRAM. The write waits in the bank's write queue and
       is written in a later cycle without a read of that bank, in arrival
       order. The packer reads a flit only after its write has reached the
       SRAM. No flit is lost, duplicated or reordered, and the queue never
       overflows.
   * - replay bank
     - rewind to ``E`` while writes are queued
     - Queued writes are new flits and are kept. Only the packer's stale
       stages are flushed.
   * - register file pair (VCs 0 to 3, or 4 to 7)
     - up to three accepted slots of one RX FIFO entry, any of them on the
       same pair
     - The slots are written in slot order, one per noc_clk cycle, and the
       entry is popped with its last slot.
   * - register file pair
     - RX write and egress read in one cycle
     - Both proceed on their own ports. They never address one entry, because
       a write goes only to a free entry and a read only to a full one.
   * - port register (ring against hardware)
     - read of STATUS, NOC_STATUS or a counter while the hardware changes it
     - old or new value, as in `Register ring`_
   * - CONTROL.rate
     - write while a switch is still running
     - The switch heads for the last value written. STATUS shows where it
       stands.
   * - REPLAY_TIMER
     - write while flits are unacknowledged
     - The lane domain reads the register without a synchronizer, so it
       should be written while CONTROL.link enable is 0. A ring reset also
       reloads it, which can happen under a running link. In either case the
       lane side can compare its replay timer and its up timeout with a mix
       of the old and new bits for one cycle. A torn value can start one
       replay early or late, which costs bandwidth only because the far end
       drops duplicates, or end the up timeout early and cost a retrain.
   * - NOC_STATUS[11:8]
     - overflow and NoC reset in one cycle
     - The reset wins.
   * - upstream credit of VC ``v``
     - ingress flit on ``v`` and a grant on ``pN_noc_in_credit[v]`` in one
       cycle
     - Both count. The flit spends a credit held before the cycle, and the
       granted one may be spent from the next cycle on.
   * - grantable credits of VC ``v``
     - a grant and a rise of the far end's dequeue count in one cycle
     - Both count.
   * - downstream credit of VC ``v``
     - egress flit on ``v`` and ``pN_noc_out_credit[v]`` in one cycle
     - Both count. The flit uses a credit held before the cycle, and the new
       one can be used from the next cycle.
   * - upstream credit of VC ``v``
     - a grant in the cycle in which the link goes down
     - The grant stands, and ingress takes a flit on it while the link is
       down.
   * - top's replay state
     - a replay request while a restart entry is pending (a request with
       ``replay_restart`` seen and the restart entry not yet popped)
     - The top keeps its TX FIFO writes stopped until it pops the restart
       entry, and applies the restart then. It then follows the latest
       request, rewinding to its ``replay_seq`` and writing with its
       ``replay_epoch``. A later request without ``replay_restart`` does not
       end the stop.
   * - top's replay state
     - restart entry popped before the request with the same epoch is seen
     - The top applies the restart and takes the entry's ``rx_epoch`` as its
       own. The request, seen later, then matches its epoch and needs no
       action.
   * - top's replay state
     - a new request before the last rewind has finished
     - The top follows the latest request only.
