Closure, fourth round: the clean build and the bench's survivors
================================================================

``make signoff`` ran on a clean clone of commit 0746ef2, the flow of the third
round, on the flow's four threads. It took 3 h 20 min and rebuilt both
levels from the RTL. The partition's layout came out byte for byte as in
the third round's scratch build, but the top's did not, and the difference
led to a fix in the flow's stage hashes. The same round answered three of
the partition's surviving mutants with new tests.

Results of the run
------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``ncb_port`` sign-off
     - SIGNOFF PASS, 28 checks
   * - ``ncb_top`` sign-off
     - SIGNOFF FAIL, 28 checks pass; ``record`` failed, ``slack`` open on the six full and half lane-input rows
   * - own checks
     - 40 of 40 (partition), 29 of 29 (top)
   * - flat timing
     - PASS in every mode and corner
   * - scan shift
     - 8 chains (partition), 44 chains (top)
   * - known outputs after reset
     - 6,136 samples of 15 outputs, both levels
   * - rate switches, zero delay
     - 338 of 338 (partition), 1,352 of 1,352 (top)
   * - rate switches, routed delays
     - SS 338 of 338; FF 171 of 338 (listed)
   * - latencies on the netlist
     - credit 15.25 / 24.75 ns, replay 28.0 / 48.0 ns
   * - protocol models
     - every run passes

``record`` failed on one figure::

   fail cell_area_um2: 12605, recorded as 12866 (within 257)

The recorded figures were renewed with ``signoff run signoff/ncb_top.toml
--only placement,routing,slack,power --record`` on the same layout (commit
a41c2f7). That run showed ``slack`` open on the six lane-input rows alone,
with the same figures. The top's power reads 273.5 mW in both runs, since
each counts the partitions with the 12.04 mW of the partition's own run.

Why the top moved
-----------------

The third round's figures came from a scratch build in which the top's
stages from the scan swap to detailed placement had last run before the
partition was rebuilt with its shift repair margins. Every stage reads the
partition's slow Liberty, but only the floorplan stage hashed it, and the
floorplan database does not change with it. The rebuilt partition therefore
reran the floorplan, which wrote the same database, and the stages after it
stood as they were, placed on the old view's timing. The clean build placed
the top on the new view. The two builds agree up to ``4_pdn.odb`` and differ
from global placement on. The partition's slow view now enters every
stage's hash (commit b97725e), so an incremental build restarts at the
first stage after a view changes.

.. list-table:: Top, scratch build of 6231201 against the clean build of 0746ef2
   :header-rows: 1

   * - Figure
     - Scratch
     - Clean
   * - setup, sign-off (SS)
     - +22.0 ps
     - +33.3 ps
   * - shift hold, sign-off (SS / TT / FF)
     - +32.2 / +19.3 / +2.1 ps
     - +31.2 / +18.5 / +4.6 ps
   * - flat setup, full and half (SS)
     - +17.9 ps
     - +28.2 ps
   * - flat hold, full and half (SS / FF)
     - +32.5 / +10.0 ps
     - +30.7 / +10.8 ps
   * - flat shift hold (SS / FF)
     - +24.5 / +1.7 ps
     - +24.6 / +0.8 ps
   * - noc_clk insertion, skew across levels (flat, SS)
     - 523.2 / 53.4 ps
     - 517.0 / 48.4 ps
   * - clock ECO, spread of the shift groups after it (SS)
     - 20.5 ps
     - 36.1 ps
   * - cell area
     - 12,658 um2
     - 12,604.9 um2
   * - wire length
     - 768,909 um
     - 775,414 um
   * - clock slew at TT (sign-off clocks)
     - passes
     - 59.6 ps against 60

The clock ECO did less well on the clean layout. Its first round put one
delay cell on the south scan trunk branch, planned at 25.4 ps at SS, and
the two partitions behind it moved 36 ps, so the spread of the groups
stayed at 36.1 ps. The second round found no single cell that lowered it.
Shift hold still passes in flat timing and in the top's sign-off, but at FF
the flat margin is 0.8 ps. Two figures are now close to their limits and
are noted here as weaknesses of this layout: flat shift hold at FF (+0.8
ps) and the top's clock slew at TT (59.6 ps against 60, at
``u_engine2.u_rx.entry_credit[6]``).

Surviving mutants
-----------------

The partition's draw left six survivors and the top's eight. The bench now
answers three of the partition's, and the two-bridge bench a fourth:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
   * - ``clock_mux.sv:18``, the scan leg of the lane test muxes stuck at 0
     - new run ``scan_clock``: test mode with scan_clk as the only clock, every port's STATUS shows both lane sources running and a rate switch completes each way
   * - ``lane_clock_switch.sv:235``, stopped detection of source a
     - ``rate``: source a now rests in each half of its divider while the pair runs on b, as source b already did
   * - ``rx_link.sv:407``, the replay guard
     - ``latency_full``, ``latency_half``: a sample beyond the worst case that the specification's budgets count (credit 16 / 30 ns, replay 31 / 55 ns) fails, not only one beyond the limits; the mutant gives exactly 36.0 and 64.0 ns
   * - ``rx_link.sv:435``, ``acked`` kept at a restart
     - the two-bridge bench (``restart_answered_earlier``), which now runs in the partition's sign-off too

With these, ``signoff run signoff/ncb_port.toml --only bench,coverage,mutants``
catches 29 of 30 and 19 of 20 (96.7% and 90.0% by the design's own bench),
against 28 and 16 before. The gate-level runs of both levels pass with the
new run. Every run of the bench together still takes about 13 s of CPU.

The others stay. For each, the change was followed by reasoning to the
ports, which found no specified behaviour that differs and that a test
could check. None of this is a proof:

- ``retry_exec.sv:57`` (top) needs an ack 512 flits ahead with 512 flits
  outstanding, while the replay window holds at most 256.
- ``lane_align.sv:19`` (top) compares a run count that never passes 4
  after a reset, so the changed bit gives the same result.
- ``replay_write_queue.sv:32`` (top) lets a queued bank write pass a
  packer read by one noc_clk cycle. Content and order are kept, and the
  latencies stay inside their budgets.
- ``rx_buffer.sv:180`` (top) changes ``pN_noc_out_data`` only while
  ``pN_noc_out_valid`` is low, where the interface leaves the data free.
- ``lane_clock_switch.sv:234`` (top) and ``:235`` (partition) let a
  released branch reopen after one activity edge instead of two. The gate's
  latch already holds the 0 then, so only a timing that the specification
  does not give changes.
- ``rx_framer.sv:33`` and ``:39`` (four mutants) raise ``ready`` less than
  a marker period early, and only where lock is lost in training after two
  good markers. The specification gives no deskew time to test against.

The top still catches 26 of 30 and 16 of 20, with no mutant to spare at the
bar of 26.

Not run
-------

``make signoff`` has not run on a clean clone of a commit after 0746ef2.
The later commits change no input of either layout (the stage hashes, the
bench, the partition's sign-off configuration and the recorded figures),
and the sign-off command ran again on the same layouts with the
configuration of a41c2f7. It gave SIGNOFF PASS for ``ncb_port`` (28 checks)
and SIGNOFF OPEN for ``ncb_top`` (29 checks pass, ``slack`` open on the six
lane-input rows alone, ``record`` passing on the renewed figures)::

   SIGNOFF PASS ncb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  slack        48 of 54 items passed
           fail hold/half/SS: -0.1315 ns (at least 0), p2_lane_rx_data[188] to u_port2/lane_rx_data[188];
                1024 of 39040 endpoints miss
   SIGNOFF OPEN ncb_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

On the same layouts ``make handoff`` wrote every view in 11 min 40 s, and
the read-back passed 98 of 98.
