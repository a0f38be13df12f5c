Ingress credit rule, counter clear and the top's shift ECO
==========================================================

Two design faults were mended, one in each level, and both levels were laid
out again from synthesis (layout L). The first top layout of the change
missed setup in full mode by 92.5 ps, and the cause was the top's shift ECO,
which now repairs hold alone. All runs were built on four threads.

The faults
----------

Ingress counted a NoC grant for its credit check one edge after the edge
that launched it, so a flit on the pins in the grant's own cycle could spend
it. An upstream that keeps the NoC's 400 ps input and output budgets
registers the grant and spends it from the next cycle on. When it sent an
uncredited flit in the grant's own cycle and the credited one in the next,
ingress took the first and discarded the second. ``noc_credit`` now feeds
the spendable count from a second register of the grant, so a grant counts
for ingress two edges after its launch. The testbench's upstream models
were changed to the same rule (a flit spends only credits granted in
earlier cycles), and with them every main bench run (11) and two-bridge run
(5) passes. The workload still moves 96.0 Gb/s per port (94.3 Gb/s on three
VCs).

The port's event counters are cleared by a handshake from the ring side to
the lane side after a ring reset. After a power-up with lane_clk stopped,
the lane side's acknowledge could keep a power-up 1, so the ring side ended
the clear before lane_clk ran. When lane_clk started, the lane side cleared
for one cycle only, and events that rx_link made from its power-up state
(link up) while the lane reset was still in its synchronizer were counted.
CRC_ERRORS, REPLAYS and RETRAINS then read 1. The ring side now runs the
handshake twice and shows the counters after the second round, which only a
clocked lane side can answer, and the lane side clears for eight cycles
before it acknowledges. The first version counted those cycles in binary. A
count that starts unknown stays unknown in a four-state simulation while the
request is held, so six of the eleven bench runs read every counter as 0
("RETRAINS after one disable reads 0000, expected 0001"). A seven-bit
thermometer register replaced it.

Tests
-----

Both tests were written from the documents rather than from the RTL, and
both fail on the RTL of 3654b36 (release 1.3 with its records).

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 3654b36
     - RTL of this change
   * - credit bench, three seeds (``tb/credit``, in the top's sign-off)
     - 0 of 3 pass ("uncredited flit 0 on vc2 from cycle 286, in the cycle
       of a grant, took seq 0")
     - 3 of 3 pass
   * - power-up bench, eight runs (``make power-up-bench``)
     - 0 of 8 pass ("RETRAINS reads 1 after link-up")
     - 8 of 8 pass

The credit bench now holds one VC's 32 flits at the far egress, floods that
VC with uncredited flits, releases the egress, and checks that a flit in a
grant's own cycle is never numbered while the flit of the next cycle is. It
also sends a flit in the cycle of a VC's first grant after link-up. The
power-up bench starts every port with the clear acknowledge and link up at
1 and lane_clk_b idle, with the ring reset released at 15.2 to 24.9 ns and
from random two-state starts, and reads the three counters after link-up
and at the end. Two runs also check that a lane reset of an up link still
counts one retrain. By default it starts the clock switch on branch b, so
that lane_clk waits for the stopped-source release. From an unknown start
the simulator clocks the lane side from about 1 ns, and from random starts
only 4 of 80 seeds failed on the old RTL, so neither alone shows the fault.

The top's shift ECO
-------------------

The partition came out of synthesis with 28,556 cells (28,566 before) and
the top with 43,680 (43,548). Up to the route repair the top was as healthy
as layout J, +21.1 ps of setup at SS on the flow's constraints. The ECO on
the routed layout runs in shift, full and half, in that order. The shift
run times only scan_clk, and its repair of slew and long wires put in 33
buffers that the legalizer placed up to 36 um from their nets. The full
run then began at -247.8 ps and ended at -92.5 ps, with a dozen buffers on
one credit adder net::

   42.08  942.08 ^ load_slew102125/Y (BUFx3_ASAP7_75t_L)
   ...   (ten BUFx6f and BUFx12f, 17 to 26 ps each)
   33.71 1207.73 v _067890_/CON (FAx1_ASAP7_75t_L)
         -92.50   slack (VIOLATED)   grantable[7] of VC 1, port 1

The shift ECO now repairs hold alone, and full and half repair the limits
with the NoC paths timed (``ECO_LIMIT_MODES``). On the same routed database
the shift run still cost full mode 107 ps, since its hold buffers pushed
two earlier hold buffers on the RX FIFO crossing into ``entry_credit[47]``
further out, and the full and half runs won it back.

.. list-table:: Top, setup at SS and hold at FF in ps, on the flow's extraction
   :header-rows: 1

   * - Point
     - First run
     - Shift ECO without limits
   * - route repair (flow constraints)
     - +21.1
     - +21.1
   * - full, before its ECO
     - -247.8
     - -86.3
   * - full, after its ECO
     - -92.5
     - -17.2
   * - half, after its ECO
     - -92.5
     - +24.6
   * - final, full and half
     - -92.5 setup, +6.7 hold
     - +26.9 setup, +12.5 hold
   * - final, shift hold
     - +3.1
     - +5.5

The partition's DEF and the top's route repair database were byte-identical
between the two runs.

Sign-off
--------

``make signoff`` ran on a clean clone of 686e29d on four threads
(1 h 40 min, beside other runs). Its DEFs are those of the working build above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout J (release 1.3)
     - Layout L
   * - partition setup / hold, sign-off (ps)
     - +22.8 / +10.1
     - +36.3 / +11.2
   * - top setup at SS, sign-off (ps)
     - +9.1
     - +25.6
   * - top shift hold at FF, sign-off (ps)
     - +5.1
     - +2.3
   * - flat setup at SS / hold at FF, full and half (ps)
     - +34.2 / +10.4
     - +26.9 / +12.5
   * - flat shift hold at FF (ps)
     - +1.2
     - +0.7
   * - scan_clk skew in shift, SS / FF (ps)
     - 106.3 / 51.1
     - 92.6 / 39.7
   * - top cell area (um2)
     - 11,910
     - 12,030
   * - top power at the workload, estimate (mW)
     - 199.32
     - 199.63
   * - top cells counted by the size check
     - 43,506
     - 43,638

The partition's sign-off failed only on ``record``, since its setup slack
and wire length moved by more than the record allows::

   fail setup_slack_ns: 0.036344, recorded as 0.0121 (within 0.02)
   fail wire_length_um: 2.4674e+05, recorded as 2.5291e+05 (within 5.06e+03)

The top's failed on ``record`` (wire length 717,460 um against 696,220), on
``gatesim``, and on ``levels`` because the partition's report said FAIL.
Both records were renewed with ``--record`` runs of the checks concerned on
the same layouts. The six
lane-input hold rows, tried again, still fail as before (-131.7 to -83.1 ps).

Two of the top's 22 gate-simulation runs fail, both from the command's third
random start of the final netlist::

   BENCH FAIL at 3.501 ns: p3 egress valid 4 edges into NoC reset
   BENCH FAIL at 3.501 ns: p3 ingress credit ee 4 edges into NoC reset

The bench's noc_clk first rises at 0.001 ns. A traced rebuild of the
command's own simulation shows that rise on the top's ``noc_clk`` input but
not at the output of ``u_noc_clock_mux.u_mux`` (select 0), and the
registers of the top are first clocked at 1.001 ns. So at the bench's fourth
edge the design has seen three, and port 3's random start values are still
on its outputs. The same runs pass on the final netlists of both levels in
the project's own simulator from a random two-state start of the top
(``make netlist-bench``, about 7 and 11 minutes), and with an unknown test name
that target fails. The two runs are listed as "tool:" rows.

The top's power counts each partition with the power of the partition's
own sign-off run in the same build (11.8 mW each). A first ``--record`` run
of the top's power in a working build where the partition's sign-off had not
run wrote 152.41 mW, which left the partitions out. The record now holds the
figure of the clean clone, 199.63 mW.


With the record renewed, ``make signoff`` on a clean clone of 51e6d21
(release 1.4, 1 h 35 min) gave SIGNOFF PASS for the partition (27 checks)
and SIGNOFF OPEN for the top (25 checks pass; open: gatesim, size, slack,
goals, all in ``signoff/pending``). Its DEFs and every figure above came out
the same, flat timing failed in shift as above, and every other part passed,
``make netlist-bench`` included. ``make handoff`` read back 98 of 98
findings, and ``make ci`` passed on a clean clone with an empty HOME in
698 s.

What failed or went unchecked
-----------------------------

- The shift ECO still costs full mode about 107 ps at SS before the full
  run wins it back, because its hold buffers are legalized up to 33 um from
  their nets in the crowded channels of the top. The top's routed repairs
  stay sensitive to small changes for that reason.
- From random starts with lane_clk_b idle, a release flop of the clock
  switch that starts at 1 gets no edge in simulation to apply its
  asynchronous set, and the switch then stayed stuck on the mended RTL too.
  The power-up bench applies those sets before the first clock edge, as the
  flops would. It is a limit of the simulation, not seen in the design.
- After a short power-up ring reset a stale ring word came out after the
  reset pin had risen, within the interface's four-edge allowance. The
  power-up bench's ring reader frames every read afresh, and the ring
  readers of the other benches do not.
- Some checks of the new benches were never seen to fire on a bad input:
  in the power-up bench, the checks that some port's lane_clk stayed
  stopped, that the link never dropped and that the start state was taken;
  in the credit bench, the checks that a lone grant and a first grant after
  link-up occurred, and the NOC_STATUS check before link-up.
- On this layout the scan_clk skew in shift and the shift hold goal are
  still missed, and no change was made for them.

