Partition sign-off on the frozen RTL
====================================

A whole ``signoff run signoff/ncb_port.toml`` on the partition routed from
the RTL of commit 5b4e165 (restart number in the markers, clock switch
waiting for the other branch to close, release clears held off in test
mode), with the testbench of commit 3abafc7. It took 41 minutes on four
threads and gave SIGNOFF FAIL with 25 checks passed::

   FAIL  mutants      2 of 3 items passed, 2289 s
           fail pending/all: nothing fails under the pending row ncb_port:mutants:all: remove the row
   FAIL  record       19 of 22 items passed, 0 s
           fail bench_credit_latency_half_ns: 24.75, recorded as 27.25 (within 0.545)
           fail bench_replay_latency_half_ns: 48, recorded as 52 (within 1.04)
           fail exceptions: 65, recorded as 63 (within 0.02)

Both failures are bookkeeping. The mutant score now passes its bar (28 of
30, 93.3%), so the pending row went. The record check compares with the
figures of the earlier run in ``runs/signoff.csv``: the half-rate latencies
fell with the testbench's new phase set, and the clock switch's two new
synchronizer paths added two exceptions. The figures are recorded again
with the next ``--record`` run.

.. list-table:: Figures (sign-off timer, extracted parasitics)
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, registers
     - 28,553, 6,977
   * - die
     - 63.936 x 139.320 um
   * - setup slack, full and half (SS / TT / FF)
     - +10.2 / +79.9 / +115.0 ps
   * - hold slack, full and half (SS / TT / FF)
     - +20.2 / +11.1 / +5.5 ps
   * - shift (setup / hold, worst corner)
     - +4.52 ns / +8.4 ps
   * - clock latency, skew over all clocks, port skew
     - 317 ps, 81.2 ps, 35.2 ps
   * - static IR drop
     - 0.22% (limit 1.0%)
   * - power on the workload
     - 11.7 mW
   * - coverage, lines / branches
     - 99.7% / 99.6%
   * - mutants, all / control
     - 28 of 30 / 16 of 20

Passed as well: placement, size, structure, design, lvs, grid, crossings,
equiv, parasitics, electrical, corners, slack, bench, routing, rtl,
coverage, power, gatesim, ir, drc, clocks, constrained, exceptions and sdc.

The project's own checks on the same layout (``make own-checks-ncb_port``)
pass 40 of 40: lane_clk insertion 332.8 ps (full) and 328.8 ps (half) at
SS through the switch, lane_clk skew 14.6 ps, noc_clk skew 6.2 ps, no SLVT
cell, 52.0% utilization at the floorplan. The first run of that check failed
on the clock switch's two falling-edge flops, because its pattern for a
falling edge was wrong; it was fixed in commit 4ec3096.
