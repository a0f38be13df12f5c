Rinkite-NCB integration notes
=============================

Our mid-size FPGA has two Rinkite-NCB bridges, one beside each transceiver
column. Each is one hard block, ``ncb_top``, with its four ``ncb_port``
partitions already placed inside it. It is placed with its long east edge
facing the transceiver column and its west edge facing the NoC, and bridges
are chained on the register ring from the north edge of one to the south edge
of the next. The ports and registers are given in the *Rinkite-NCB interface*
document.

Hand-off views
--------------

``make handoff`` builds all views of both levels from the routed layouts and
writes them under ``build/handoff/ncb_top/`` and ``build/handoff/ncb_port/``.
The partition's views have the same names with ``ncb_port`` in place of
``ncb_top``. None of them is kept in the repository.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``ncb_top.gds``
     - merged with the four partitions. The SRAMs are empty cells of their
       LEF size, because the PDK has no layout for them.
   * - LEF
     - ``ncb_top.lef``
     - abstract of the routed layout: pins, supply straps on M7,
       obstructions on M1 to M7 including the kept M7 tracks
   * - Liberty
     - ``ncb_top_slow.lib``, ``ncb_top_typical.lib``, ``ncb_top_fast.lib``
     - one corner per session, every clock live, without input drivers
   * - netlist
     - ``ncb_top.v``
     - routed Verilog, the partitions as instances of ``ncb_port``
   * - SPEF
     - ``ncb_top.spef``
     - top level only, with the partition's own SPEF in its folder. ASAP7
       has one set of extraction rules, so one SPEF serves every corner.
   * - SDC
     - ``constraints/full.sdc``, ``half.sdc``, ``shift.sdc``
     - one per mode, with the files that they source. They source the
       sign-off installation's port-budget helper (``sdc.tcl``).
   * - black box
     - ``ncb_top_bb.v``
     - the ports of ``ncb_top`` with no logic, written from the routed
       netlist by ``flow/scripts/black_box.py``
   * - pin order
     - ``ncb_top_pins.csv``
     - every pin with its edge, layer and position, written from the routed
       DEF by ``flow/scripts/pin_order.py``

The SRAMs have typical-only Liberty views (``fakeram_256x128`` and
``fakeregfile_128x64``), so all timing and power figures of the top that pass
through an SRAM are estimates until real memory views replace them. The
figures themselves are given by the sign-off runs of both levels.

For a system simulation, the black box is used with the LEF and Liberty
views, and the RTL (``rtl/``) with its SRAM models is used wherever the
bridge's behavior matters.

``make handoff`` ends by reading every view back (``make handoff-check``,
findings in ``build/handoff/readback.rpt``). The timer links the top's
netlist with the partition's LEF and Liberty at each corner and reads the
SPEF of each level, which must annotate every net. The stub, the LEF and the
Liberty of each level must have the same pins, the GDS must have the LEF's
outline and a shape and label for every pin, and the pin order must list
every lane pin once. On the release layout all 98 findings pass. Timed
from the views alone, the top shows the lane-input hold that is explained
under Timing below.

Pins
----

.. list-table:: Pin edges (N is 0 to 3)
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``pN_noc_in_*`` and ``pN_noc_out_*`` in front of band N, and
       ``noc_clk`` and ``noc_rst_n`` at the middle
   * - east
     - ``pN_lane_clk_a``, ``pN_lane_clk_b``, ``pN_lane_rst_n``,
       ``pN_lane_rx_data``, ``pN_lane_tx_data`` in front of partition N
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``
   * - south
     - ``ring_out_valid``, ``ring_out_data``, ``scan_out``

Port 0 is at the north end. On the die of 137.268 by 599.400 um, the lane
pins of each port lie within the height of its partition, measured up from
the south edge of the die:

.. list-table:: East-edge ranges of the lane pins (routed layout)
   :header-rows: 1

   * - Port
     - From (um)
     - To (um)
   * - 0
     - 464.656
     - 582.544
   * - 1
     - 313.360
     - 431.248
   * - 2
     - 162.064
     - 279.952
   * - 3
     - 10.768
     - 128.656

Transceiver pin order
~~~~~~~~~~~~~~~~~~~~~

Lane ``k`` of a port carries bits ``[64k+63:64k]`` of ``pN_lane_rx_data``
and ``pN_lane_tx_data``. Each lane pin of the top sits on the M6 track of
the partition pin that it feeds, 3 um away, so the order along the east edge
is the partition's own pin order, which is placed lane by lane. From north
to south, each port has lane 0, lane 1, the lane clocks and reset, lane 2 and
lane 3. Within a lane the RX and TX bits alternate, bit 0 first at the north
end (``lane_rx_data[64k]``, ``lane_tx_data[64k]``, ``lane_rx_data[64k+1]``
and so on). Every port has the same order, shifted by the partition pitch of
151.296 um, so lane 4N+k of the quad column meets port N's lane k in order.
``pN_lane_clk_a``, ``pN_lane_clk_b`` and ``pN_lane_rst_n`` sit together in
the middle of the port's range. ``make handoff`` writes the whole order, with each pin's
layer and position, as ``ncb_top_pins.csv`` (generated from the routed DEF
by ``flow/scripts/pin_order.py``), and the transceiver's bumps follow that
file.

Clocks and resets
-----------------

.. list-table:: Clocks to supply
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Insertion inside the block
   * - ``noc_clk``
     - 1.0 GHz
     - fabric NoC PLL
     - at most 600 ps
   * - ``pN_lane_clk_a``
     - 500 MHz
     - quad LC PLL of port N
     - at most 420 ps to lane registers
   * - ``pN_lane_clk_b``
     - 250 MHz
     - quad ring PLL of port N
     - at most 420 ps to lane registers
   * - ``ring_clk``
     - 200 MHz
     - register ring
     -
   * - ``scan_clk``
     - 100 MHz
     - tester, scan only
     -

The insertion figures are the block's clock tree limits. The clocks need no
phase relation to each other. Only one lane source per port needs to run,
the one that CONTROL.rate selects.

The trees as built, measured by flat timing across both levels and by the
top's own clock check on the layout of commit 686e29d (the latest register
clock pin, midway between its early and late arrival, from the block's clock
pin):

.. list-table:: Clock insertion and skew as built
   :header-rows: 1

   * - Clock, modes
     - Registers
     - Insertion, SS / FF (ps)
     - Skew, SS / FF (ps)
   * - ``noc_clk``, full and half
     - top and partitions
     - 498.0 / 294.8
     - 47.4 / 39.7 across the levels, 66.5 / 48.6 over the top's own
   * - ``pN_lane_clk``, full
     - lane registers of port N
     - 312.7 / 168.5
     - 13.1 / 11.6
   * - ``pN_lane_clk``, half
     - lane registers of port N
     - 313.6 / 169.5
     - 13.1 / 11.6
   * - ``ring_clk``, full and half
     - top and partitions
     - 617.4 / 366.3
     - 30.2 / 22.9
   * - ``scan_clk``, shift
     - top and partitions
     - 825.5 / 465.6
     - 92.6 / 39.7

The ring tree has no insertion limit, since the ring's ports have 2.5 ns of
the 5 ns period outside. In shift, the top's clock ECO balances the mean
arrival of the top's registers and of the registers behind each partition
pin, within 20.5 ps at SS and 15.8 ps at FF. The scan_clk skew over the
specification's 80 ps at SS comes from the partitions, whose latest
registers arrive about 70 ps after the mean. On the layout of 960dee4 these
were the clock switches' eight live flops, which run on the falling edge. At
SS that edge crosses the deep lane_clk_a and lane_clk_b trees about 50 ps
later than a rising edge. The live flops are not on a scan chain.

``noc_rst_n``, ``ring_rst_n`` and each ``pN_lane_rst_n`` are low active and
may be driven asynchronously, in any order. Their minimum lengths are given
in the *Rinkite-NCB specification*, section Resets. The downstream NoC must
grant its egress credits on ``pN_noc_out_credit`` only after the bridge's NoC
reset has ended, as given in the *Rinkite-NCB interface*, section Ports during
and after reset, because credits sent earlier are not counted.

Timing
------

Every port budget counts from the mean clock arrival at the registers that
the port feeds or is fed from, as the *Rinkite-NCB specification* gives
them:

.. list-table:: Port budgets, outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Input, output delay
   * - ``pN_noc_*``
     - ``noc_clk``
     - 400 ps of 1 ns
   * - ``pN_lane_rx_data``, ``pN_lane_tx_data``
     - ``pN_lane_clk``
     - 45% of the period (0.9 ns full, 1.8 ns half)
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.5 ns of 5 ns
   * - every data port in shift
     - ``scan_clk``
     - 40% of 10 ns

The lane registers sit inside the partitions, about 300 ps behind the lane
clock pins at SS. Timed from the views, the top counts the lane budgets from
the clock pin instead, and the views' hold arcs then read -131.7 ps (SS) to
-83.1 ps (FF) at the lane inputs in full and half. Flat timing, which sees
the lane registers, meets hold there (worst hold of the whole design +40.0 ps
SS, +12.5 ps FF, layout of 686e29d). Chip-level timing of the lane interface should therefore
use the flat netlists and parasitics of both levels, or take the lane budgets
from the mean arrival at the partitions' lane registers.

In shift, hold across the levels is met in flat timing (+24.7 ps SS, +0.7 ps
FF) and in the top's own sign-off (+29.7 ps SS, +2.3 ps FF) on the layout
of 686e29d. Release 1.0 (316b7a3) still misses it, by up to 58.7 ps
(SS) and 72.5 ps (FF) in flat timing. A tester should not rely on capture
across a partition's clock trees on a layout of release 1.0.

Register ring
-------------

The 16-bit ring enters at ``ring_in_valid`` and ``ring_in_data`` on the north
edge, passes the top's node and then ``u_port0`` to ``u_port3``, and leaves
at ``ring_out_valid`` and ``ring_out_data`` on the south edge, so the next
bridge is chained from there. A word is addressed by its hop count, the top's
node being hop 0 and port N hop N+1. The words and registers are given in the
*Rinkite-NCB interface* document.

Power
-----

At the testbench's sustained workload (full rate on every port), the sign-off
reads 273.5 mW for the block at the typical corner, and the partition's own
sign-off reads 12.0 mW for one port. The SRAMs' share rests on their
typical-only views, so the figure is an estimate. The static IR drop at that load is 1.34% (VDD) and
1.29% (VSS) at the top and 0.17% in the partition, within the 2.0% and 1.0%
shares of the 3% limit.

The block's supplies are VDD and VSS. Its supply pins are the top's M7 straps,
which run north-south over the whole die outside the kept M7 tracks. The
fabric's grid lands on these straps from above, and the block is fed wherever
the two cross. The partitions are fed from the top's grid and have no separate
supply pins at chip level. The block's limit for static IR drop is 3% per
rail, judged with each M7 strap fed along its length. The SRAM power
assumed there is given in the *Rinkite-NCB specification*, section Power
grid.

Fabric tracks on M7
-------------------

A third of the M7 tracks over the whole block, about 700 of 2,110, is left
free for the fabric's long lines. These tracks are drawn as M7 obstructions
in the LEF, with no wire, strap or pin of the block in them. The block has
nothing on M8 or above.

Rate switch
-----------

A port's lane rate is changed over the register ring, in three steps, and both
ends of the link must make the same change:

#. Write CONTROL (address 0x00 at hops N+1) with the new rate in bit 0 and
   link enable in bit 1 kept at 1.
#. Read STATUS (address 0x02) until bit 0 shows the new source.
#. Only then stop the PLL of the old source.

For example, port 2 goes to half rate with the header word 0x5800 (write,
hops 3, address 0x00) followed by the data word 0x0003, and is polled with
the header word 0x1802 (read, hops 3, address 0x02). The link drops to
training at the switch and comes back up by itself once the far end runs at
the same rate. A ring reset sets all ports back to full rate. After a
change of channel, REPLAY_TIMER must be set above the round trip, as derived
in the *Rinkite-NCB specification*, section Replay window and timer.

The switch is simulated on the routed netlists. In zero delay, all 1,352
switches of the four ports (both directions, with the old source running,
stopped resting high and stopped resting low, and stopped during the switch)
show no lane_clk phase under 1.000 ns. With the partition's routed delays
(SDF) at SS and FF, 338 of 338 switches of one port pass. There the limit is
1 ns less the duty distortion that the same probe shows in steady running
(at most 50 ps), because the clock buffers alone shorten one phase by 14 ps
at the switch output and 25 ps at a lane register at SS. After each switch
the clock must also settle at the new rate, within that distortion and 1 ps
more. The shortest phases were 0.986 ns at the switch output and 0.975 ns
at a lane register (SS), 0.998 and 0.995 ns (FF), in ``make signoff`` on a
clean clone of commit 686e29d.

Scan
----

Scan needs ``test_mode`` at 1 for the whole test, which puts ``scan_clk`` on
all clock roots, and ``scan_en`` at 1 while shifting. Outside test both are
held at 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock root
   * - 0 to 10
     - ``ncb_top``
     - noc_clk
   * - 11
     - ``ncb_top``
     - ring_clk
   * - ``12+8N`` to ``16+8N``
     - ``u_portN``
     - lane_clk
   * - ``17+8N``, ``18+8N``
     - ``u_portN``
     - noc_clk
   * - ``19+8N``
     - ``u_portN``
     - ring_clk

The longest chain holds 1,440 flops at the top and 992 in a partition, so
shifting all 44 chains takes 1,440 shift cycles after two scan_clk pulses
that clear the clock switch's release stages. The scan shift simulation on
the routed netlists passes every chain bit for bit.
