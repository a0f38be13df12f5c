Closure, first round
====================

Both levels were rebuilt from the frozen RTL (5b4e165) with the flow as of
commit 7530319: the partition from its floorplan, for the new pin plan, and
the top from its floorplan, for the edge-space rows, the power grid and the
clock changes. Each then went through a whole ``signoff run --record``. This
record takes the open classes of the first full pass one by one.

Power grid
----------

The top read 231% (VDD) and 253% (VSS) at the register files of ports 0
and 3. There were two faults. The SRAM grid owned M6 and drew no strap
there, which kept the core's M6 straps off every SRAM and its halo. M5 and
M7 both run north-south, so nothing joined M7 to the M5 straps over a
register file column, and each 140 um column was fed only along its two
0.12 um M5 straps per net from its ends. The columns of ports 0 and 3 sit at
the die's ends and were fed from one end only, so they were worst. The M4
pins themselves were reached (88 vias per net and register file), and the
mirrored column sits on the M5 pitch.

The second fault: with an M7 offset of 0.3 um every VSS strap but the first
fell 0.028 um from one of the fabric's kept M7 stripes, under the M7
spacing, and the grid generator left it out without a warning. The routed
layout had full-height VSS on M7 only at x = 1.108 um.

The fix runs the core's M5 and M6 mesh across the SRAMs and their halos and
centres each M7 pair in its gap (offset 0.6 um). The grid stage now fails
unless the full-height M7 straps come in pairs; it fails as expected at the
old offset (``VDD 11 VSS 1``). Pictures of port 0's register file column,
from the grid stage's DEF, are ``doc/images/ncb_top_grid_regfile_before.png``
and ``_after.png``.

.. list-table:: Static drop, worst node
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - sign-off of the first pass (old grid, routed)
     - 231.08%
     - 252.83%
   * - old grid rebuilt on the placed design, sign-off's powers, OpenROAD's analysis
     - 230.68%
     - 251.79%
   * - new grid on the placed design, same analysis
     - 1.34%
     - 1.29%
   * - new grid, sign-off of this round (routed)
     - 1.34%
     - 1.29%

The M6 straps now take about 2 of every 84 M6 tracks over the SRAMs. The
top still routed with no router violation.

Port buffers
------------

Each row that tapcell cut at a partition now has a twin in the edge space,
32 sites from two sites east of the partition to the core edge, with a tap
cell at each end. A blockage keeps placement out of the strip until the
clock tree stage, which puts each lane port's buffer into the row of the
partition pin that it feeds and fails if one is legalized west of a
partition. All 2,052 lane buffers sit in the strip (``lane port buffers
placed in the edge space: 2052 in 1702 rows``). At global route the strip
showed no congestion entry, and the lane clocks lost about 30 ps of setup
(still above 400 ps).

Partition pin plan
------------------

The stock pin placer interleaved the four lanes' bits along the east edge.
``flow/ncb_port/pins.tcl`` now places them by query: lane 0 to lane 3 from
north to south, with the lane clocks and reset between lanes 1 and 2, and
within a lane the RX and TX bits alternating in bit order; the NoC pins on
the west edge by bus, the ring and scan pins by bus, each output under its
input twin. It also keeps every pin off the tracks of the power grid's
straps, which the stock placer could not see since the grid comes later
(229 pins had sat on strap tracks). At global route the lane plan cost 15%
of wire (205,599 to 236,179 um), with setup at 10.1 ps against 11.6 ps. RX
and TX in two sub-groups per lane was tried too and routed worse (setup
4.2 ps, 30 overflowing edges against 23).

Clock trees across the levels
-----------------------------

In shift, flat timing failed hold at -189.1 ps (SS) on 3,037 endpoints. The
partitions' three clock pins arrived far apart, because the clock tree
stage balanced the shift legs on placement estimates::

   partition   noc_clk  ring_clk  scan_clk     (extracted, SS, ps)
   u_port0       553.7     519.6     686.6
   u_port3       524.3     475.2     625.6

The estimates missed by up to 130 ps: the scan trunk was fed from the
``scan_clk`` port at the north edge through six repair buffers, and the test
muxes' scan legs came out 90 ps faster than estimated.

Three changes followed. The scan trunk now starts from the net of the noc
test mux's scan leg, so that the three ways into a partition share the path
from the port to the muxes. An ECO stage on the routed layout
(``flow/ncb_top/clock_eco.tcl``) measures the pins on extracted wires and
moves delay cells on the shift-only legs until they meet, and adds a delay
cell ahead of each noc_clk leaf that starts more than 70 ps before the top's
latest sink. Each sign-off mode then gets a timing repair on extracted wires.
Tried on the first pass's routed top, the ECO took the pin spread from 150 to
167 ps down to 6 to 29 ps, the top's noc_clk skew from 84.6 to 68.0 ps, and
flat shift hold from -189.1 to -84.8 ps at SS.

Two more attempts on that layout did not help. Leading the scan pins by
55 ps or 110 ps moved the misses to the other direction (-104 and -153 ps
on the partition's lane-to-ring paths). A larger hold margin in the
partition's shift repair, a 17% clock derate or 70 ps of hold uncertainty
between its trees, put in 3,600 to 5,000 hold buffers and broke noc_clk
setup by 125 to 156 ps, because the padded paths include the RX FIFO reads,
which are bounded at 1 ns and hold the partition's worst setup path. Neither
was kept.

On the rebuilt top the ECO found the pins within 8 to 50 ps and added one
delay cell on the ring leg::

   stage    partition   noc_clk  ring_clk  scan_clk   spread, ps
   after    u_port0      482.1     512.1     507.7         30.0
   after    u_port3      490.9     467.1     482.3         23.9

.. list-table:: Flat timing, before and after (``make flat-timing``)
   :header-rows: 1

   * - Figure
     - First pass (fbdb919)
     - This round (7530319)
   * - shift hold, SS
     - -189.1 ps, 3,037 endpoints
     - -58.7 ps, 512 endpoints
   * - shift hold, FF
     - -106.9 ps
     - -72.5 ps, 2,671 endpoints
   * - full and half
     - pass
     - pass (setup +16.6 ps SS, hold +9.9 ps FF)
   * - noc_clk insertion, skew across levels
     - 534.6 ps, 71.0 ps
     - 532.8 ps, 52.8 ps
   * - lane_clk insertion, skew
     - 309.3 ps, 13.1 ps
     - 307.6 ps, 14.8 ps
   * - top's own noc_clk skew (``make own-checks``)
     - 84.6 ps
     - 62.0 ps (own checks 29 of 29 pass)

The shift misses left are paths between a partition's trees (lane to ring
in ``u_registers`` at SS, -58.7 ps; noc to lane through the TX FIFO and the
dequeue counts at FF, -60.5 ps) and the lane inputs (-34.8 ps SS, -72.5 ps
FF). Two causes remain. The 5% OCV of flat timing counts over the top's
trunks, about 450 ps behind the shared point, against every path between
two trees, which the partition alone never sees. And the ECO matches the
pins at SS only: delay cells and trunk wires scale differently to FF, where
the noc pins come early against the scan pins. The next step is the plan's
own: move the partition's five noc_clk and seven ring_clk root delay cells,
which only shift needs, onto the top's shift-only legs, state the arrivals
that the top then delivers in the partition's shift constraints, per
corner, and match the pins at both corners.

Sign-off
--------

The partition: SIGNOFF PASS, 27 checks (``signoff run --record``, this
round's layout). Setup +11.3 ps (SS), hold +2.4 ps (FF), shift hold
+11.8 ps (FF), IR drop 0.16%, 0 DRC violations, wire 239,373 um.

The top (``signoff run --record`` with patience 3, run alone but for the
netlist simulations): SIGNOFF FAIL as run, 21 checks pass, DRC in 44
minutes, the timing audit in 88. The failures of ir, electrical, clocks,
sdc, exceptions and levels were only pending rows under which nothing fails
any more, and those rows are removed: IR drop 1.34% (VDD) and 1.29% (VSS),
every lane port buffered, the audit judged, levels reading the passing
partition run. Two checks stay open::

   fail hold/full/SS: -0.18275 ns (at least 0), p1_lane_rx_data[168] to
        u_port1/lane_rx_data[168]; 1024 of 39040 endpoints miss
   fail hold/shift/FF: -0.12894 ns (at least 0), p0_lane_rx_data[181] to
        u_port0/lane_rx_data[181]; 1028 of 39110 endpoints miss
   fail crossings/full: p0_lane_clk_a to p0_lane_clk_b: no bound on the
        paths to u_port0/scan_in[0], u_port0/scan_in[1] and 3 more

The hold rows in full and half stay "tool:" rows, since flat timing meets
them. In shift they are real misses: the lane registers run on scan_clk
like the top's own there, and flat timing fails them too, so the earlier
"tool:" reason did not hold for shift. The crossing was not judged before,
since the first pass's audit timed out. The lane chains' scan inputs are
timed on the mode's lane clock, the partition views carry setup arcs against
both lane clocks, and the top's constraints put no exclusive group between
a port's two lane clocks, which the partition's mux makes physically
exclusive. The group was not added in this round, because judging it takes
another audit run.

Top figures of the run: setup +24.3 ps, cell area 12,866 um2 (80.2% with the
SRAMs), 86,971 placed cells, wire 768,909 um, noc_clk skew over the top's
registers 60.1 ps, 0 DRC and 0 router violations, 272.6 mW at the workload
(an estimate, on the typical-only SRAM views).

The netlist simulations on this round's netlists pass: scan shift through 8
and 44 chains, the four-state reset check, 1,352 of 1,352 rate switches and
the netlist latencies (15.25 / 28.0 ns full, 24.75 / 48.0 ns half).
``make handoff`` built every view once; they were not read back.
