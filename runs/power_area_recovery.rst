Power and area recovery at the top
==================================

Release 1.2 left most of the top's power in the SRAM clock pins and a
quarter of its cell area in buffers that the layout added. This record
follows the changes made for both, the layouts that judged them, and the
figures that are still open. The layouts were built on four threads from
the commits named in each section. None of them is a release yet: the
clean-clone ``make signoff`` of a release commit has not been run.

Where the power went
--------------------

The top's sign-off writes each instance's power at the workload to
``power/instances.tsv``. On the release 1.2 layout the 16 register files
drew 88.46 mW and the 8 replay banks 23.06 mW of the top's own 137.33 mW.
Their Liberty views charge 1.345 pJ on every rising and every falling clock
edge with no condition on the enable, and every macro clock pin was on the
free-running noc_clk tree, so the macros drew their clock energy in every
cycle whether they were used or not. A cycle writes at most two of a port's
four register files and reads at most two, and writes one replay bank of
two. The run of the locked bench nearest to no traffic is ``registers``
(seed 8, the links up and idle, ring accesses only). It read 260.67 mW on
the release 1.2 layout against 273.49 mW at the workload, so nearly all of
the power did not depend on traffic.

The SRAM wrappers now put a clock gate in front of each macro clock pin,
enabled by that pin's own enable (commit fc3f3e8). The change was worked
through before its RTL was written, and the review table holds its rows
(25 to 30). The SRAM wrapper test counts the clock edges at each macro pin
and fails eight checks when the gates are held open.

Where the area went
-------------------

Counted on the release 1.2 layout, by the kind and name of each instance:

.. list-table:: Top cell area, release 1.2 (12,604.9 um2)
   :header-rows: 1

   * - Kind
     - Instances
     - Area (um2)
   * - flops
     - 15,927
     - 5,805.6
   * - synthesized logic
     - 19,590
     - 2,343.4
   * - repair buffers (``rebuffer*``)
     - 18,294
     - 1,664.9
   * - design repair buffers (``load_slew*``, ``max_length*``, ``wire*``)
     - 601
     - 60.2
   * - hold buffers (``hold*``)
     - 14,585
     - 1,209.3
   * - clock gates, clock tree, port buffers, inverters
     - 13,323
     - 1,521.4

The stage logs and checkpoints gave the causes. Timing-driven global
placement had committed 16,543 buffers at high overflow, and 13,934 of them
stayed to the end. The repair after the tree put 9,124 hold buffers in, and
the later repairs 5,461 more. At their sinks the hold buffers ended at scan
inputs (4,282), at flop D pins fed mostly from the NoC input ports (3,793),
at the replay banks' write data (2,171), at the register files' write data
(1,296) and at the partitions' ``tx_data`` pins (575). On the database
behind the tree no two neighbours of a scan chain shared a clock leaf, 635
pairs sat behind different clock gates, and the shift step between them had
some 47 ps of skew against 36 ps of data delay. The SRAM clock pins, hung on
leaves, arrived some 50 ps after the registers that drive their inputs.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Report line that called for it
   * - fc3f3e8
     - a clock gate per SRAM clock pin; the gate (ICGx5 in LVT) placed beside
       the pin and hung after the tree on the leaf or one or two buffers
       up, where its macro pin lands closest to its input registers
     - ``fakeregfile_128x64`` 88.46 mW and ``fakeram_256x128`` 23.06 mW in
       ``power/instances.tsv``
   * - 52082a4
     - scan chains stitched again leaf by leaf once the tree is built
     - 4,282 hold buffers ending at scan inputs; the worst hold endpoint of
       the repair after the tree was a side-array flop's ``SI``
   * - b5f13b2
     - global placement weights nets by timing but commits no buffers
     - 16,543 ``rebuffer`` cells in ``5_global_place``, 13,934 of them in
       the final layout
   * - cbafb7c
     - hold repair on estimated wires may use the kit's hold cells
       (HB1xp67 to HB4xp67)
     - ``Inserted 9032 hold buffers`` after the tree, most of them BUFx2
       and BUFx4 in chains

The layouts
-----------

Layout A (fc3f3e8 to b5f13b2) built to the end. Its power at the workload
was 153.6 mW with the partitions left at zero, as no partition run stood
beside it, and the register files then drew 26.75 mW and the replay banks
13.69 mW. At the route repair its top cell area was 12,188.6 um2, with
11,550 hold buffers. But its full-mode setup broke: the shift-mode hold
repair on the global routes took slack from functional paths (-261.1 ps in
full mode before that mode's repair, against -35.5 ps in release 1.2), and
the ECO left a credit counter's adder output behind a chain of 17 buffers::

   -587.62   slack (VIOLATED)
   Endpoint: u_engine2.u_credit.g_vc[0].grantable[3]$_SDFF_PP0_

Layout B changed only the hold margin of the repairs on estimated wires to
0 ps, leaving the routed repairs at 5 ps. At the route repair it was 63 um2
smaller than layout A, and the shift repair still put in 4,748 hold
buffers. It was not built further.

Layout C (cbafb7c) adds the hold cells. The same hold repair behind the tree
took 5,496 cells (456.5 um2) where BUFx2 and BUFx4 had taken 9,051
(758.2 um2), and full-mode setup held: +31.6 ps at SS and +11.9 ps of hold
at FF in the flow's final timing.

Layout D is layout C with the placement's committed buffers restored. Its
top came to 11,994.7 um2 after the ECO, 264 um2 more than layout C, and the
clock ECO had to delay 319 leaves to bring the top's noc_clk skew from
92.3 ps to 71.1 ps. It was not taken further.

.. list-table:: Top cell area by kind, release 1.2 against layout C
   :header-rows: 1

   * - Kind
     - Release 1.2
     - Layout C
   * - flops
     - 5,805.6
     - 5,805.6
   * - synthesized logic
     - 2,343.4
     - 2,366.1
   * - repair buffers (``rebuffer*``)
     - 1,664.9
     - 893.9
   * - design repair buffers
     - 60.2
     - 564.5
   * - hold buffers
     - 1,209.3
     - 628.6
   * - clock gates, clock tree, port buffers, inverters
     - 1,521.4
     - 1,471.9
   * - total
     - 12,604.9
     - 11,730.7

.. list-table:: Hold cells by sink, release 1.2 against layout C
   :header-rows: 1

   * - Sink
     - Release 1.2
     - Layout C
   * - scan inputs (``SI``)
     - 4,282
     - 1,669
   * - flop D pins
     - 3,793
     - 2,477
   * - replay bank write data
     - 2,171
     - 247
   * - register file write data
     - 1,296
     - 175
   * - partition ``tx_data``
     - 575
     - 378
   * - behind repair buffers
     - 1,852
     - 3,199

The partition took the same four changes. Its cell area went from 5,615.1
to 5,475.8 um2 (hold buffers 318.9 to 193.8 um2, repair buffers 171.0 to
65.0 um2), and its sign-off gave SIGNOFF PASS with 27 checks, at 11.98 mW,
with setup +12.1 ps and hold +7.3 ps against +14.6 and +6.3 ps in release
1.2.

Power on layout C
-----------------

The top's sign-off on layout C reads the power below at the workload, with
each partition at the 11.98 mW of its own run and the 88.0 mW that the
limits add for the SRAMs. The SRAM figures rest on typical-only abstract
views and are estimates.

.. list-table:: Top's own power at the workload (mW)
   :header-rows: 1

   * - Kind
     - Release 1.2
     - Layout C
   * - ``fakeregfile_128x64`` (16)
     - 88.46
     - 26.77
   * - ``fakeram_256x128`` (8)
     - 23.06
     - 13.70
   * - flops
     - 7.79
     - 7.69
   * - clock tree buffers
     - 7.51
     - 6.81
   * - repair, hold and port buffers, inverters
     - 8.49
     - 6.59
   * - other logic and clock gates
     - 2.02
     - 2.28
   * - top's own instances
     - 137.33
     - 63.84

With the partitions and the SRAM share this is 199.76 mW against
273.49 mW. The ``registers`` run, the nearest to no traffic, reads
156.19 mW against 260.67 mW on the release 1.2 layout, so the idle block no
longer draws the SRAMs' clock energy.

Tried and left out
------------------

- SRAM gates hung on the leaf of the nearest register alone. Their macro
  pins landed 55 to 82 ps after the leaf's registers at SS, which the review
  showed to break the top's skew and the SRAMs' input hold.
- Each gate on the leaf or one buffer up by the arrival at its leaf's
  registers. The write-data registers of the SRAMs sit behind clock gates
  and arrive later, so the choice is now made against the registers that
  drive the macro pin's inputs. With the replay banks held to the leaf by
  their enables' setup, their write data needed 2,662 hold buffers after the
  tree, so the replay banks' gates go one buffer up.
- The registers behind the NoC and ring input ports moved one buffer up
  from their leaves, for the 2,400 hold buffers at NoC input bits. The
  parent nets took their load, and their mean arrival moved 5.2 ps
  (392.7 to 387.5 ps at SS on placement estimates).
- The top's ECO at 12 ps of hold in shift as well. Shift is repaired
  first, and its 1,609 hold buffers at D pins took full-mode setup at SS
  from +23.6 to +14.9 ps before the full-mode ECO, which then reached only
  +12.2 ps.
- BUFx4 port buffers in the partition, for the BUFx2 input buffers that
  drive four TX FIFO entries at 81 ps of slew. The flow's noc_clk setup fell
  from +12.7 to +9.8 ps, on tx_valid into the write pointer behind two hold
  cells.
- The registered NoC inputs at 500 ps with rx_ready and tx_valid left at
  750 ps. Setup rose to +19.6 ps in the partition's flow, but hold at FF
  fell to +5.0 ps on tx_valid into ``u_tx_fifo.write_slot[0]``, where the
  ECO's rounds could add no hold cell without missing setup and were undone.

Checks on layout C
------------------

Layout C's partition passes its sign-off. The top's sign-off and the
project's own parts were run on it in a working build (not a clean clone),
with other layouts building beside them:

- Top sign-off: SIGNOFF FAIL, 26 checks pass. The clock slew at TT is
  26.4 ps (59.6 ps in release 1.2) and the top's noc_clk skew 68.7 ps.
  Setup is +19.5 ps at SS against release 1.2's +33.3 ps, on a partition
  RX FIFO output into the top's RX entry (``u_port2/rx_restart`` to
  ``u_engine2.u_rx.entry_credit[1]``, a crossing bounded at 1 ns). The
  goals fail on the cell area (11,731 um2) and on the die, 82,310.8 um2
  against the frozen outline's 82,300 um2: the floorplan sizes the die from
  the synthesized area, which the 40 SRAM clock gates raised, so the die
  came out 0.054 um wider. Beyond the six lane-input "tool:" rows,
  ``slack`` fails hold in shift at FF by 1.6 ps at one endpoint
  (``u_port3/rx_credit[18]`` to ``u_engine3.u_rx.entry_credit[18]``), and
  ``gatesim`` fails two runs of the final netlist from the random start
  ``seed2`` (``latency_full`` seed 2, ``slip`` seed 5)::

     BENCH FAIL at 3.501 ns: p2 egress valid 4 edges into NoC reset

  A traced rebuild of the same model showed the cause. In these runs the
  bench's noc_clk starts after ``#0.001; #(noc_phase)`` with ``noc_phase``
  at 0, and the compiled model does not evaluate the clock's test mux again
  after a zero delay, so the first rising edge at 0.001 ns reaches no flop
  while the bench counts it. From that random start the egress valid flop
  held a 1, and the design cleared it at its own fourth edge, one bench edge
  late. The netlist's reset path is the RTL's (three synchronizer stages,
  then the valid register), the synthesized netlist passes the same runs,
  and an event-driven simulator has no such effect. The bench is locked, so
  the two runs stand as "tool:" rows.
- Flat timing: full and half pass (setup +31.6 ps at SS, hold +37.8 ps at
  SS and +10.8 ps at FF), and shift at FF fails with -9.8 ps (TNS -395 ps)
  on the lane counters' synchronizers into the ring domain inside the
  partitions, which sit late on the ring tree.
- Own checks, scan shift through all 44 chains, the reset check, the
  partition's rate switches in zero delay and both latencies on the netlist
  pass. The partition's rate switches with routed delays fail at FF: the
  full-rate distortion at the switch output is now 0 ps, so the bench's
  steady-rate bound at half rate is 1 ps, and every switch to half rate
  shows 2.002 and 1.998 ns phases. No phase is under 1 ns. The top's rate
  switches in zero delay ran out of their 3,600 s on the loaded machine.

Layout E
--------

Layout E is layout C with two partition settings changed. The partition's
shift repair keeps 50 ps instead of 30 ps from the lane tree's registers to
the ring tree's, and its ECO aims for 20 ps of setup instead of 10 ps. The
ECO could not reach its aim (the worst path, ``u_rx_fifo.read_pointer``,
stayed at +12.7 ps in the flow's timing), and the partition's sign-off read
+12.9 ps of setup and +5.6 ps of hold. Flat timing no longer fails on the
lane-to-ring paths. Its worst shift hold at FF is now -1.1 ps at one NoC
output (``p2_noc_in_credit[3]``), the kind of path that gave release 1.2's
+0.8 ps, and its full-mode setup at SS fell to +13.0 ps. The top's sign-off
was not run on layout E, and its settings are not in the tree.

Layout F
--------

Layout F is the layout of commit 3c84e21. It holds the frozen core width
again (351329f, die 137.268 x 599.400 um), keeps layout E's 50 ps from the
partition's lane tree to its ring tree without its ECO margin, and its
shift repair pads the top's NoC outputs as if their capture came 10 ps
later. Flat timing passes in every mode and corner:

.. list-table:: Flat timing, layout F
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - noc_clk insertion at SS (ps)
     - noc_clk skew across levels at SS (ps)
   * - full, half
     - +23.6
     - +29.4
     - +8.2
     - 492.1
     - 48.9
   * - shift
     - +4,458.4
     - +28.6
     - +1.2
     - not judged
     - not judged

Shift hold at FF stays under the +5 ps goal. Its worst path is again a NoC
output (``u_engine1.u_credit.noc_in_credit[3]`` to ``p1_noc_in_credit[3]``),
so the 10 ps asked of the repair did not all reach the flat figure. The top
cell area is 11,738.5 um2. Neither sign-off nor the netlist simulations were
run on layout F.

Layout G
--------

Layout F left the top's full-mode setup at +23.6 ps at SS in the flow's
final timing and in flat timing, on an adder chain into the packer's read
sequence whose capture register sits 66 ps earlier on the tree than its
launch::

   Startpoint: u_engine3.u_replay.g_bank[0].u_queue.head_seq[0]$_DFF_P_
   Endpoint: u_engine3.u_packer.read_seq[9]$_SDFFE_PP0P_
                              23.6   slack (MET)

Its flat hold at FF was +8.2 ps, from an ingress data register into a
replay queue register behind a clock gate. Both figures sat at the margins
of the flow's repairs (10 ps of setup, 5 ps of hold), so the ECO on the
extracted routes had nothing to do in full mode. A clean clone of
6d7d58b (layout F), stopped after the partition's sign-off, gave the
partition SIGNOFF PASS with setup +12.9 ps and hold +5.6 ps, both under
release 1.2's +14.6 and +6.3 ps.

Commit 0d2bcfb gives the ECO its own margins by mode. At the top it aims
for 40 ps of setup and 12 ps of hold in full and half and keeps 10 and 5 ps
in shift. The partition's ECO aims for 8 ps of hold in full and half. On a
copy of layout F's routed top, the new ECO took setup at SS from +23.6 to
+38.6 ps and hold at FF from +8.2 to +12.5 ps, with 12 buffers, 9 resized
cells and 1,714 hold buffers (126 um2 of design area). Flat timing then read
setup +38.6 ps, hold +38.4 ps at SS and +10.8 ps at FF. The top's sign-off
on that copy (slack and gate-level runs only) read setup +47.6 ps and shift
hold at FF +10.0 ps, and every gate-level run of the final netlist passed
from every start, the two runs from ``seed2`` that failed on layout C
included. Commit c3aa258 drops the three pending rows that this made
stale and renews the record's top slack from that run.

Layout H
--------

A clean clone of c3aa258, stopped after the partition's sign-off, gave the
partition SIGNOFF PASS with hold +8.0 ps, but setup +11.6 ps. The worst
setup and hold endpoints of the partition were all NoC inputs into the TX
FIFO::

   setup, SS:  +11.2 ps  tx_data[143] to u_tx_fifo.memory[3][145]
   hold, FF:    +6.8 ps  tx_valid to u_tx_fifo.write_slot[0]

The inputs had 250 ps from pin to register. The top drives the slot
fields, sequence, epoch, count and dequeue pins straight from its
registers, in about 260 ps on its own side, so commit 22a06fb gives those
pins 500 ps on each side, as the head outputs have. rx_ready and tx_valid
go from 250 to 300 ps, which leaves the top 250 ps for its gates. The
partition's flow then read setup +21.7 ps at SS and hold +12.9 ps at FF,
against +11.8 and +6.8 ps.

Layout H is the layout of commit 22a06fb. Its clean-clone ``make signoff``
ran in 3 h 18 min on four threads and ended with
"make signoff: failed: signoff-port signoff-top flat-timing". The partition's sign-off read setup
+22.8 ps and hold +10.1 ps, with 5,450.0 um2 of cells and 11.80 mW, but
failed its ``sdc`` check, because the budgets that the partition's sign-off
configuration declares for those pins still asked for 750 ps outside::

   fail input_delay/full: deq_valid, deq_vc[0], deq_vc[1] and 411 more:
   [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at
   least 0.75); rx_ready, tx_valid: [0, 0.7] ns ...

Commit 094748a declares the two new budgets, and the same check then
passes on the same layout (33 of 33 items, ``signoff run --only sdc`` in a
working build). The layout is unchanged by it, so 094748a is the candidate
for release 1.3, and its own clean-clone run is still to be made.

The top's sign-off on layout H passed 27 checks. It failed ``levels``,
because the partition's report said FAIL, and left ``slack`` open on the
six lane-input rows and ``goals`` open on the cell area. Every gate-level
run of both netlists passed from every start, and the record check passed
against the figures renewed in c3aa258.

.. list-table:: Top on layout H against release 1.2 and layout C
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Layout C
     - Layout H
   * - setup at SS (sign-off)
     - +33.3 ps
     - +19.5 ps
     - +37.7 ps
   * - shift hold at FF (sign-off)
     - +4.6 ps
     - -1.6 ps
     - +8.2 ps
   * - ``power_mw`` at the workload (estimate)
     - 273.49 mW
     - 199.76 mW
     - 199.04 mW
   * - cell area
     - 12,604.9 um2
     - 11,730.7 um2
     - 11,844 um2
   * - clock slew at TT
     - 59.6 ps
     - 26.4 ps
     - 25.5 ps
   * - static IR drop, VDD / VSS
     - 1.34 / 1.29%
     - not recorded
     - 0.82 / 0.79%
   * - flat setup at SS
     - +28.2 ps
     - +31.6 ps
     - +27.5 ps
   * - flat hold at SS / FF
     - +30.7 / +10.8 ps
     - +37.8 / +10.8 ps
     - +33.4 / +10.4 ps
   * - flat shift hold at FF
     - +0.8 ps
     - -9.8 ps
     - +0.3 ps

The top's ECO on layout H reached only +27.4 ps of setup against its aim
of 40 ps. Its worst path is the adder chain into ``read_seq[9]`` again,
this time behind an HB3xp67 hold cell of 80 ps at the head register, which
the setup repair did not take out::

   u_engine3.u_replay.g_bank[0].u_queue.head_seq[3]$_DFF_P_/QN  583.55
   hold89449/Y (HB3xp67_ASAP7_75t_R)                             663.92
   ...
   u_engine3.u_packer.read_seq[9]$_SDFFE_PP0P_/D                1393.05
                                                    27.48   slack (MET)

Flat hold at FF is now bounded inside a partition, by the removal check
from ``u_clock_switch.release_b_stage2`` to ``enable_b`` (+10.4 ps), the
kind of path that also set release 1.2's +10.8 ps. Both flat figures are
under release 1.2's by less than a picosecond, and both are listed.

The project's own parts of that run passed, apart from flat timing's
shift goal: both levels' layout and clock checks, scan shift through all
44 chains, the reset check, both latencies on the routed netlist and the
protocol models. The partition's rate switches with routed delays, which
failed at FF on layout C, pass at SS and at FF (338 of 338 each). At FF the
full-rate distortion at the switch output is now 1 ps, so the bench's
steady-rate bound at half rate is 2 ps. On layout C it was 0 ps, which left
a bound of 1 ps against the half-rate clock's 2 ps, so that bound rests on
a figure that can round to zero and the check can fail again on another
layout. The top's rate switches in zero delay, which
ran out of time on a loaded machine on layout C, pass (1,352 of 1,352,
shortest phase 1.000 ns).
The power of the ``registers`` run, the nearest to no traffic, is
155.43 mW on layout H, against 260.67 mW in release 1.2 (a copy of the
top's sign-off configuration with that run as the power workload, ``signoff
run --only power``).

What is open
------------

- The release itself. Commit 094748a carries layout H with the partition's
  budgets declared, and its clean-clone ``make signoff`` is still to be
  made. ``make handoff`` on layout H, in the clone of 22a06fb, read back 98
  of 98 findings.
- The top cell area goal: 11,844 um2 on layout H, 11,730.7 um2 at best
  (layout C), against 11,500 um2, after four changes. The largest remaining
  parts are the repair buffers that setup repair puts on long nets and the
  hold cells at flop D pins fed from the NoC input ports. The routed ECO's
  hold margin of 12 ps added about 1,700 hold buffers.
- Flat shift hold at FF against the +5 ps goal, after three attempts:
  -9.8 ps (layout C), -1.1 ps (layout E), +1.2 ps (layout F), and +0.3 ps
  on layout H. The NoC outputs limit it, their hold in shift counted from
  the mean over every register.
- Flat setup (+27.5 ps) and flat hold at FF (+10.4 ps) on layout H, under
  release 1.2's +28.2 and +10.8 ps. The first is the packer's adder chain
  behind a hold cell that the ECO did not remove, the second a removal
  check in a partition's clock switch.
