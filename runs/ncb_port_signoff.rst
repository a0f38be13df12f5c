Partition sign-off on the current RTL
=====================================

A whole ``signoff run signoff/ncb_port.toml --record`` on the partition's
routed layout, from the partition RTL of commit f5e47d2 (unchanged since),
with the shift SDC's gating fix in. It took 45 minutes on four threads and
gave SIGNOFF FAIL with 24 checks passed::

   FAIL  equiv        4 of 5 items passed
           fail registers: 1898 of 6975 registers' next states differ from the
           synthesised netlist: u_rx_fifo.memory[0][0], ...
   FAIL  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The equivalence failure was the flow's. ``make views-port`` did not depend on
the final stage, so the copy of the synthesis netlist that sign-off reads
(``build/ncb_port/synth/ncb_port.v``) was left from an earlier synthesis
while the layout had moved on. With the dependency added (commit 6c2624e)
and the copy refreshed, ``--only equiv`` passes, 5 of 5 items in 41 s.

The partition's own mutant draw catches 21 of 30. Its survivors are mostly
in training and restart bookkeeping of ``rx_link`` (``restart_seen`` stuck
at 1, the received counts, the timer's reset on ``!link_up``), in framing
and deskew start-up, and in the stopped-source detection of the clock
switch. They are listed in ``signoff/pending`` and need better tests.

.. list-table:: Figures (sign-off timer, extracted parasitics)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, full and half (SS / TT / FF)
     - +11.6 / +80.4 / +113.0 ps
   * - hold slack, full and half (SS / TT / FF)
     - +19.1 / +10.5 / +4.5 ps
   * - shift (setup / hold, worst corner)
     - +5.18 ns / +10.3 ps
   * - clock latency, clock skew (all clocks), port skew
     - 332 ps, 89.5 ps, 46.4 ps
   * - clock slew at registers (TT)
     - 25.7 ps
   * - static IR drop
     - 0.16% (limit 1.0%)
   * - power on the workload
     - 11.7 mW
   * - utilization (placed, with taps and fill excluded)
     - 66.4%

Passed as well: placement, size, structure, design, lvs, crossings, grid,
power, bench, parasitics, electrical, corners, routing, coverage, rtl,
gatesim, drc, sdc, constrained and exceptions. The figures went to
``runs/signoff.csv``. Not judged here: skew per domain against the
specification's 80 ps (the project's own script is not written yet) and
flat timing with the top.
