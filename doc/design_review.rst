Rinkite-NCB design review
=========================

The design was checked before any RTL was written, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power structure, and the design's
hazards. Each finding below comes with a failing case, and the specification
was fixed for it. Rows 19 to 24 were found later, by working cases through the
fixed specification in the same way, and rows 31 and 32 after release 1.3.

The last column names the testbench run, or the flow or sign-off run, that
must show the fix. Every one of them has now run. In the release run
(``make signoff`` from a clean clone of commit 316b7a3) every bench run named
here passes on the RTL, and so do the netlist simulations (scan shift through
all 44 chains, 1,352 rate switches, both latencies), the sign-off checks of
constraints, exceptions, crossings and clocks at both levels. CI's
floorplan and scan checks pass on every landing. In the release, rows 10 and 18
are not yet shown in full: the top's sign-off reads hold misses in shift at
the lane inputs (-84.3 ps at SS to -128.9 ps at FF), and flat timing in
shift misses hold by 58.7 ps (SS) and 72.5 ps (FF) between a partition's
clock trees. On the layouts of commit 686e29d (``make signoff`` from a clean
clone) both are met: the top's sign-off reads +29.7 ps (SS) and +2.3 ps (FF)
of hold in shift, and flat timing meets hold in full, half and shift at SS
and FF, with +0.7 ps of shift hold at FF. Flat timing in shift fails only on
scan_clk's skew at SS and on the release goal of +5 ps of shift hold, both
listed as open. In that run every bench run and netlist simulation named
here passes, the routed-delay rate switches at SS and FF and the credit and
power-up benches of rows 31 and 32 included. The exception is two of the
sign-off's 22 gate-simulation runs of the top, which its simulator fails by
not passing the first noc_clk edge through the top's clock multiplexer. They
are listed as "tool:" rows, and both pass on the final netlists in the
project's own simulator (``make netlist-bench``). Row 14's global route of
the top left overflow only on edges with free tracks, and the router
finished with no violation.

.. list-table:: Findings
   :header-rows: 1
   :widths: 3 34 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A NoC flit is 132 bits (data, VC, last) but an SRAM word and a register
       file pair are 128 bits. A replay of ``E`` to ``E+2`` has no VC or last
       bit for the rebuilt header, and egress has no last bit. The 2,304
       missing bits per port, in flops with read muxes, do not fit the top's
       estimate of 17,000 cells.
     - serious
     - Clock-gated side arrays of 512 x 4 and 256 x 1 bits per port. The top is
       planned at about 28,000 cells, corrected by the first synthesis.
     - workload and errors runs (the scoreboard checks VC and last of every
       egress flit, replays included), cell count of the first synthesis
   * - 2
     - With one ingress entry and one NoC credit per VC, a VC drained in cycle
       ``c`` refills only in ``c+5`` and misses the next build in ``c+4``. Each
       VC then fills one slot every two link flits, and two VCs give 32 to 64
       Gb/s instead of 96.
     - serious
     - Ingress writes straight into the replay buffer, which is also the send
       queue. The NoC credits are the far end's 32 per VC, tunneled. No ingress
       buffer per VC.
     - workload run (payload rate), three-VC run
   * - 3
     - The nak-to-replay budget left out the synchronizer phase, the boundary
       registers, two reads of one bank and the stale-entry drain. At half rate
       with a full TX FIFO drained one entry per flit, the first replayed word
       leaves after about 76 ns against a limit of 64 ns.
     - serious
     - Budget with the worst phase (31 and 55 ns). The replay request has a
       separate synchronized path, the first replayed flit comes from one read
       of both banks, stale entries are dropped one per lane_clk cycle and the
       top flushes its stale stages.
     - latency runs at full and half rate, with a full TX FIFO and swept clock
       phases
   * - 4
     - Declaring all clocks asynchronous with ``set_clock_groups`` removes the
       bound on all Gray pointers, credit counters and ring crossings. Nothing
       bounds the skew between their bits, and the constrained check of
       sign-off fails.
     - serious
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       for each crossing family, each with a reason. A clock group only for
       lane_clk_a and lane_clk_b behind the switch.
     - sign-off constraint, exception and crossing checks in every mode, the
       early sign-off run in CI
   * - 5
     - A lane reset alone cleared the RX FIFO, losing accepted and acknowledged
       flits, and the credit counters, leaving a VC on 12 credits for ever. A
       NoC reset alone restarted the sequence numbers while the far end
       expected 700. Ingress dropped flits sent on credits already granted, so
       a VC deadlocked.
     - serious
     - The link layer is reset only by ``noc_rst_n``. A lane reset clears the
       physical layer and the link resumes by a replay. Ingress accepts on
       granted credits while the link is down. A NoC reset restarts the far end
       by a flag in the training markers.
     - resets run (each reset alone in mid-traffic, together, first access
       after each), random-start run, message model
   * - 6
     - The receiver treated a duplicate as a gap. A timer replay 10 flits after
       a nak replay made the offsets alternate between 10 and 46 for ever, with
       a replay every round trip and about 48 Gb/s of goodput.
     - serious
     - A flit behind the expected sequence is a duplicate and is dropped
       without a nak. Naks are filtered after a replay. The timer restarts at
       each replay and is set above the round trip.
     - errors run (timer firing during a nak replay under load), message model
   * - 7
     - A one-word slip on one lane after training fails all following CRCs.
       Markers are only sent in training, so nothing detects it, and the far
       end's window fills.
     - serious
     - Eight consecutive CRC errors or four replays without ack progress mean
       loss of lock. Both ends retrain and the link resumes by a replay.
     - slip run
   * - 8
     - A switch away from a stopped PLL hangs. The b branch waits for the a
       enable to fall, but that flop is clocked only by the dead lane_clk_a,
       and the lane reset synchronizer is on the dead clock too.
     - serious
     - A source without an edge for 16 ring_clk cycles is released by an
       asynchronous clear. STATUS shows the source in use, and the rate switch
       is done in a stated order (write, poll, stop the PLL).
     - rate-switch run, and the netlist simulation of switches in both
       directions with the old source stopped before and during the switch
       (``make rate-switch-top``, on the routed netlists)
   * - 9
     - In shift mode the switch's flops on lane_clk_a and lane_clk_b had no
       clock, so ``check_setup`` fails and they sit on no chain.
     - serious
     - Test muxes on lane_clk_a and lane_clk_b ahead of the switch. The
       switch's enable flops stay off the chains.
     - sign-off constraint check in shift at the partition
   * - 10
     - Separate test muxes at each level bypass the top's trunk in shift, so
       paths from a partition to the top launch about 400 ps early. The SDFH D
       hold arc has no SE condition, which gives about 1,900 real hold misses.
     - minor
     - One test mux per clock, at the top's roots of noc_clk and ring_clk.
     - sign-off hold in shift at the top, flat timing in shift
       (``make flat-timing``)
   * - 11
     - Case analysis that holds the live ICG enable at 1 passes no edge in the
       flow's timer, so the lane registers go untimed and unrepaired.
     - minor
     - Only the idle branch's enable is held, at 0. The flow times one merged
       SDC with ``test_mode`` and ``scan_en`` free.
     - CI placement run, which fails on an unconstrained endpoint
   * - 12
     - The platform's SRAM models write ``wd_in | mem[addr]``, so the 33rd flit
       on a VC and the 513th sent flit read back corrupted. The register file's
       model has single-port pins, unlike its LEF and Liberty.
     - serious (verification)
     - Behavioral models of our own with the Liberty pin names, plain overwrite
       and the stated mask polarity.
     - workload run (more than 512 flits per port), and an SRAM wrapper test
       that writes one address twice and reads during a write
       (``make sram-test``)
   * - 13
     - The top does not fit. 36,804 um2 of top area less 15,730 um2 of macros
       leaves 3,408 um2 at 52% for 17,000 cells and 9,216 side-bit flops. The
       band (56.8 um) is wider than the 56 um left west of a partition.
     - serious
     - First floorplan of about 135 by 610 um with 67 um bands. The outline is
       set from the first synthesis and fixed at RTL freeze.
     - floorplan check in CI (utilization, channels, halos)
   * - 14
     - The macros block M1 to M4 and M5 and M7 run north-south, so every
       east-west bus over the banks runs on M6 alone (about 630 nets over the
       register file column).
     - minor
     - M6 is the crossing layer. The top first kept its M6 straps off the
       macros, which left the register file columns without a way from M7 to
       their M5 straps (231% drop), so the M6 straps now cross the macros at
       a 5.4 um pitch, about 2% of the tracks.
     - congestion map of the top's global route
   * - 15
     - The partition's one noc_clk chain holds about 2,200 flops and each of
       the top's five chains about 3,400, over the cap of 2,000.
     - minor
     - Eight chains per partition and twelve at the top, 44 scan ports.
     - scan check in CI (chain lengths), shift simulation
   * - 16
     - Port registers must lie within 5% of the period of their clock's mean
       arrival (50 ps at noc_clk), tighter than the 80 and 100 ps skew targets,
       along a 610 um west edge.
     - minor
     - The port strips get a separate tree target.
     - sign-off clock checks (port skew)
   * - 17
     - The credit loop counted only the stages on chip. With a real channel,
       two VCs (64 credits, 85 ns at 0.75 flit/ns) cannot fill the link.
     - minor
     - The specification derives the VCs needed for full rate from the loop
       with a 25 ns channel each way.
     - three-VC run
   * - 18
     - The top reads one Liberty view per corner for each partition, while the
       master of the lane clock differs by mode.
     - minor
     - Views are written with both lane clocks live, and our flat timing judges
       each mode across the levels.
     - flat timing per mode and corner (``make flat-timing``)
   * - 19
     - NoC data equal to a lane's alignment marker took the link down, and it
       did not come back up.
     - serious
     - A marker is a separate header kind and is honored only in a framed flit
       with a good CRC.
     - errors run, with a payload equal to lane 2's marker
   * - 20
     - A rate switch hung when the stopped PLL rested high, because the ICG's
       latch held its enable at 1.
     - serious
     - An AND gate after each ICG, closed by the release before the other
       branch is enabled.
     - rate-switch run with the stopped clock resting high and low, and the
       netlist simulation of switches (``make rate-switch-top``)
   * - 21
     - A NoC reset while lane_clk was stopped delivered old flits, because the
       lane-side FIFO pointer had not been cleared.
     - serious
     - The NoC reset handshake holds the port's noc side in reset until the
       lane side has cleared and acknowledged.
     - resets run (NoC reset with the lane clock stopped)
   * - 22
     - After a NoC reset, the restarted end overfilled the far end's receive
       buffer.
     - serious
     - The far end's markers carry its free slots, latched when its dequeue
       counts restart, and the restarted end grants only those.
     - message model, and the two-instance testbench (``tb/pair``): a NoC
       reset of one end at full and half rate, the model's two double-restart
       sequences, and resets of both ends at random times
   * - 23
     - At half rate a NoC reset could send a valid header with false credits.
     - serious
     - The lane side stops sending headers before the noc-side counters are
       cleared, by the same handshake.
     - resets run at half rate
   * - 24
     - Once the sequence numbers had moved far past the last replay, the nak
       filter ignored valid naks, and only the replay timer recovered.
     - serious
     - The filter is set at each replay and cleared by the first ack beyond its
       start, so it does not compare against an old replay start.
     - errors run (errors spread over more than 512 flits after a replay),
       message model
   * - 31
     - Ingress let a flit on the pins in a grant's own cycle spend that grant.
       An upstream that registers the grant (the only kind that meets the
       400 ps NoC budgets) sends its uncredited flit in that cycle and the
       credited one in the next, so the first was taken and the second
       discarded.
     - serious
     - Ingress counts a grant two edges after its launch, so a grant may be
       spent from the next cycle on, as egress does for its own credits.
     - credit bench (an uncredited flit in a grant's own cycle, on a VC that
       had no credit before), every bench and two-bridge run
   * - 32
     - After a power-up with lane_clk_b idle, the counter clear's
       acknowledge kept its power-up 1, so the ring side ended the clear
       before lane_clk ran. CRC_ERRORS, REPLAYS and RETRAINS then counted
       events made from the power-up state of the link logic and read 1.
     - minor
     - The ring side runs the clear handshake twice and the lane side clears
       for eight lane_clk cycles before it acknowledges.
     - power-up bench (acknowledge and link up at 1 at power-up), registers
       and resets runs

Memory clock gating
-------------------

Release 1.3 gates every SRAM clock pin by its own enable, because the SRAM
views charge their clock-pin energy on every edge whether or not the macro
is enabled. The change was checked the same way before its RTL was written:
the requirements and the change were read, and each case below was worked
through the RTL, the layout scripts and the release 1.2 layout, with the
gate's delay and setup taken from the ASAP7 Liberty. A side-by-side
simulation of gated and ungated wrappers (22,000 cycles, X phases on every
enable, colliding reads and writes, random test enable) found no mismatch.
The timing figures in the table are estimates on the old layout. On the
layout of commit cbafb7c, in a working build, the SRAM wrapper test, every
bench run, scan shift through all 44 chains, the reset check and the
sign-off's ``equiv``, ``rtl``, ``crossings`` and ``clocks`` passed, setup
passed in every mode with the gates' enables included, and no SRAM pin was
among the hold misses. The top's clock slew at TT was 26.4 ps and its
noc_clk skew 68.7 ps. That layout is not a release, and its figures are in
the run record of the recovery.

.. list-table:: Findings on the memory clock gating
   :header-rows: 1
   :widths: 3 34 9 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 25
     - A gate on the leaf of the nearest register puts its macro pin one gate
       delay (about 60 ps at SS) behind the registers. The top's noc_clk skew
       over registers and SRAM pins goes from 67.8 ps to about 128 ps, and
       hold at FF goes negative at 19 of the 24 SRAMs (-13 to -21 ps).
     - serious
     - Each gate is placed beside its macro pin and hung after the tree on the
       leaf or on the net one buffer up, whichever lands the macro pin closer
       to the registers that drive its inputs.
     - clock tree stage's report of each gate's offset, own clock-tree check
       (skew with SRAM pins), sign-off ``clocks`` and hold at FF in every mode
   * - 26
     - The replay bank's enable ends the top's deepest logic cone (68.8 ps of
       slack at SS). Tapped higher than one buffer above the leaf, or with a
       gate whose setup is larger (ICGx4 in RVT, ICGx8DC), the enable misses
       setup at the gate by up to 37 ps.
     - minor
     - The gate is ICGx5 in LVT, swapped in by the clock tree stage, and it is
       tapped no higher than one buffer above the leaf.
     - sign-off setup at SS on the gates' enable pins
   * - 27
     - An RVT ICGx4 drives the 25 fF macro clock pin with 59 to 64 ps of slew
       at TT, against 60 ps.
     - minor
     - ICGx5 in LVT (about 46 ps). Repair never resizes a clock gate, so the
       stage swaps the cell itself.
     - sign-off ``clocks`` (slew at TT), own clock slew check
   * - 28
     - With the wrappers changed alone, the clock tree stage stops, because it
       looks for registers on the macro pin's net, which now holds only the
       gate. CI stops at global placement and does not see it.
     - minor
     - The clock tree script changes in the same commit as the wrappers.
     - ``make signoff`` from a clean clone
   * - 29
     - The saving was first put at the whole macro clock energy. Both replay
       banks can be clocked in one cycle (a two-flit read, or a write queue
       pop beside a read), so at the full-rate workload each register file pin
       is active about 37.5% of cycles and each replay bank about 75%, a
       saving near 59 mW. It rests on typical-only abstract SRAM views.
     - minor
     - Power figures that rest on the SRAM views are given as estimates, with
       their basis.
     - sign-off ``power`` at the workload, before and after
   * - 30
     - A read in the cycle after a gated idle, back-to-back writes to one
       register file, read data held while gated, scan shift through the
       gates (``scan_en`` opens every gate, and no gate or SRAM is on a chain),
       X on the enables after reset, equivalence with a gated clock, and the
       crossings were each worked through. None fails.
     - none
     - None needed.
     - SRAM wrapper test (clock edges per access, reads after idle and after
       back-to-back writes, data held), every bench run, scan shift through all
       chains, reset-known simulation, sign-off ``equiv``, ``rtl`` and
       ``crossings``
