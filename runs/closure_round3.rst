Closure, third round: shift hold across the levels
==================================================

This round closed hold in shift across the levels in flat timing and fixed
the clock slew miss that the shift clocking of db58e7b had brought in. Three
changes did it, each a flow change with the sign-off constraints untouched:
a cap on SRAM clock pins per leaf at the top, hold margins between the
partition's clock trees in its shift repair, and a clock ECO at the top that
balances the top's own registers with the partitions' registers behind each
pin. One further idea, a lead of the lane registers at the top, was built
and rejected.

All figures here come from one scratch build of commit 6231201 on the
flow's four threads, unless a row says otherwise.

Clock slew at the SRAM leaves
-----------------------------

The scratch top of db58e7b failed ``clocks``::

   fail slew/full/TT: 90.574 ps (at most 60), u_engine1.u_rx.write_vc[1]$_DFF_P_/CLK;
        2 of 15927 pins over

The tree stage takes the SRAM clock pins off the tree and later hangs each
on the leaf of the nearest flop that shared its clock. Two register files
found the same leaf, which drove one flop, so four SRAM clock pins sat on
it. A leaf now takes at most two (``CTS_SRAM_PINS_PER_LEAF``), and the next
nearest flop's leaf takes the rest. In this build the 40 pins sit on leaves
with one or two each.

Paths between a partition's trees
---------------------------------

In shift, scan_clk reaches each partition on three pins, and the partition
is repaired and signed off with the three at one time. The top does not
deliver them so. Its clock ECO balances the registers behind the pins, and
behind ``noc_clk`` the partition's registers sit 28 ps (SS) and 20 ps (FF)
nearer the pin than behind ``scan_clk``, so ``noc_clk`` arrives that much
later. The top's trunks then add 5% OCV over some 250 ps on each side. The
worst path of db58e7b in flat timing shows both::

   Startpoint: u_port2/u_handshake.acknowledge$_DFF_P_      (lane tree, launch at 635.4 ps)
   Endpoint:   u_port2/u_handshake.u_sync_acknowledge.stage1$_DFF_P_  (noc tree, 771.7 ps)
   -24.45   clock reconvergence pessimism
   -47.39   slack (VIOLATED)

The same path had +22.3 ps at FF in the partition alone. Every such path is
a crossing of the functional modes with a bound of 1 ns or more, so hold
padding on it costs no functional setup. The partition's repairs now read
a file of their own in shift (``constraints/ncb_port/tree_hold.tcl``) that
walks each pin's tree to its registers and asks for a minimum delay between
the trees, by direction: 60 ps into the noc tree from the lane and ring
trees, 30 ps between the lane and ring trees, and 10 ps from the noc tree.
A first trial with 80, 60, 60, 30, 25 and 25 ps put 2,050 hold buffers in;
the committed margins put 1,908, most of them at the lane inputs below.

Lane inputs
-----------

The top times its lane inputs in shift from the mean of its own registers,
with 5% OCV over the scan trunk and its own tree. With the lane registers
35 ps after that mean, its sign-off of db58e7b read -49.3 ps at FF. The
same file pads the partition's lane inputs and ``lane_rst_n`` against an
input that comes 25 ps early.

A lead of the lane trees at the top was tried first. The clock ECO aimed the
lane registers 80 ps (SS) and 25 ps (FF) ahead of the rest and reached 113
and 46 ps, since a delay cell that leaves the scan trunk moves it 1.37
units. The RX FIFO has no head register, so its entries, which the lane
clock writes, run through the read mux to the top's registers, and their
hold there went to -63.3 ps at SS. The top's shift ECO put 3,905 hold
buffers on 501 endpoints (``write_data``, ``entry_credit``, ``entry_ack``),
on the same D pins as the read pointer's path, and flat timing read
-316.3 ps of noc_clk setup in full mode, and -34.5 ps (SS) and -12.6 ps (FF)
of hold at the lane outputs. The lead was dropped.

Clock ECO at the top
--------------------

The ECO now balances the top's own noc and ring registers along with each
partition's three groups, at SS and at FF. Besides the scan legs of the two
test muxes, the ring and scan trunk branches and the scan trunk's delay
cells, it has legs ahead of the top's own noc tree and on the noc trunk's
branches. It runs in two rounds. The second plans from the gain that the
first measured for each kind of group, because a cell ahead of a BUFx24
trunk buffer moves the registers more than a cell on a plain leg. In this
build the first round added one cell to the noc scan leg and the second had
nothing left to gain::

   round      spread    planned    reached  plan in delay cells
   1            38.3       20.5       20.5  noc 1 ...
   2            20.5       20.5          -  (none)

Results
-------

.. list-table:: Flat timing in shift, worst hold (ps)
   :header-rows: 1

   * - Build
     - SS
     - FF
     - Notes
   * - release layout (316b7a3)
     - -58.7
     - -72.5
     -
   * - db58e7b, scratch
     - -47.4
     - -30.0
     - lane inputs -28.8 ps at FF
   * - lane lead, scratch
     - -34.5
     - -12.6
     - lane outputs; full mode setup -316.3 ps at SS
   * - 6231201, scratch
     - +24.5
     - +1.7
     - full and half pass too

.. list-table:: Flat timing of 6231201, every mode
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - noc_clk insertion, skew across levels (ps)
     - lane_clk insertion, skew (ps)
   * - full, SS
     - +17.9
     - +32.5
     - 523.2, 53.4
     - 302.9, 12.5
   * - full, FF
     - +344.0
     - +10.0
     - 308.2, 42.2
     - 164.5, 12.6
   * - half, SS
     - +17.9
     - +32.5
     - 523.2, 53.4
     - 305.1, 12.5
   * - half, FF
     - +344.0
     - +10.0
     - 308.2, 42.2
     - 166.0, 12.6
   * - shift, SS
     - +4,458.0
     - +24.5
     - 
     - 
   * - shift, FF
     - +4,592.0
     - +1.7
     - 
     - 

The partition gave SIGNOFF PASS with 28 checks (setup +14.6 ps at SS, hold
+6.3 ps, cell area 5,615.1 um2 against 5,519.6 recorded, within the
tolerance).

Sign-off of the scratch build
-----------------------------

The sign-off command ran on the scratch build of 6231201, the partition
first and then the top, and the project's own parts beside the top. This is
not a ``make signoff`` from a clean clone: the layouts were built in a
worktree of the same commit on the flow's four threads, and the parts were
started one by one.

.. list-table:: Sign-off parts on the scratch build of 6231201
   :header-rows: 1

   * - Part
     - Result
   * - ``ncb_port``
     - SIGNOFF PASS, 28 checks (setup +14.6 ps SS, hold +6.3 ps)
   * - ``ncb_top``
     - SIGNOFF FAIL, 26 checks pass; see below
   * - own checks
     - 40 of 40 (partition), 29 of 29 (top)
   * - flat timing
     - every mode and corner passes
   * - scan shift, reset, zero-delay rate switches, latencies, models
     - pass (8 and 44 chains; 6,136 samples; 338 and 1,352 switches;
       15.25 / 24.75 and 28.0 / 48.0 ns; five model runs)
   * - rate switches with routed delays
     - SS 338 of 338; FF 171 of 338, listed (below)

The top's run failed four checks, none of them on a timing or layout miss
of this build::

   fail pending/hold/shift/SS: nothing fails under the pending row ncb_top:slack:hold/shift/SS: remove the row
   fail pending/slew/*/TT: nothing fails under the pending row ncb_top:clocks:slew/*/TT: remove the row
   fail ncb_port: no run of its own has judged this GDS; see 'signoff help levels'
   fail hold_slack_ns: -0.13151, recorded as -0.18331 (within 0.02)
   fail power_mw: 225.34, recorded as 272.56 (within 5.45)

The shift hold rows and the slew row were removed, since shift hold now
passes at every corner (+32.2 ps SS, +19.3 ps TT, +2.1 ps FF, worst at a
scan flop's SI pin of the top at SS and TT and at ``p2_lane_rx_data[188]``
at FF) and the clock slew passes. ``levels`` failed because the partition's run was repeated while the
top's run had started (the rebuilt GDS of an identical DEF had a new
checksum, so the first run no longer matched it); ``signoff run --only levels`` afterwards
passed. The recorded figures were renewed with ``--only slack,power
--record`` (hold -131.5 ps, setup +22.0 ps, power 273.5 mW), which left
``slack`` open on the six lane-input rows alone. The two runs read the
workload power of the same layout as 225.3 mW (the whole run, beside the
partition's run) and 273.5 mW (the recording run, alone), each over 290,587
annotated pins. The whole difference is in the partitions (macro power 199.5
against 247.7 mW). The recording run counted each ``ncb_port`` with the
12.04 mW of the partition's own sign-off run, as its report notes, while the
whole run found no partition report, since that run's folder was being
rewritten, and took the partitions at what their Liberty states. In
``make signoff`` the partition's run ends before the top's starts.

What is left in ``slack`` are the lane-input rows of full and half mode. They
stay "tool:" rows, since both reports show them true::

   sign-off:    fail hold/full/SS: -0.12968 ns (at least 0), p2_lane_rx_data[188] to u_port2/lane_rx_data[188];
                1024 of 39040 endpoints miss
   flat timing: full slow ... hold_wns 32.5 ps, full fast ... hold_wns 10.0 ps (every endpoint, the
                lane registers inside the partitions included)

The routed-delay rate switch bench fails at FF on its own steady-rate check,
not on a phase. After a switch to half rate the clock runs 2.002 / 1.998 ns
phases, and the bench allows only the distortion that it measured at full
rate (0.001 ns) plus 1 ps. The shortest phase is 0.999 ns at the switch
output, within the limit of 1 ns less that distortion. The bench should
measure the steady distortion of each rate. The miss is listed and the bench
is unchanged.

``make handoff`` on the same build then wrote every view of both levels in
6 min 40 s, and its read-back passed 98 of 98 findings.

Not done in this round: ``make signoff`` from a clean clone of 6231201, and
a whole top run after the pending rows were removed.
