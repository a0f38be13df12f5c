Top sign-off, first full run
============================

A whole ``signoff run signoff/ncb_top.toml --record`` on the top routed from
the frozen RTL (5b4e165) with the flow of commit fbdb919, the partitions
read as their routed views. It ran on eight
threads. An earlier run on the layout before the power-grid fix is kept
below for what it found.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, crossings, equiv,
       bench, rtl, coverage, lvs, parasitics, corners, power, routing,
       macros, gatesim
     - pass
   * - electrical
     - fail: 2,052 lane ports meet the partitions' pins with no buffer
   * - slack
     - fail: hold at the lane inputs, 1,024 endpoints in full and half
       (-206.7 ps SS, -128.8 ps FF) and 1,028 in shift (the lane resets too);
       setup passes in every mode and corner
   * - ir
     - fail: 231% on VDD and 253% on VSS at the end register files
   * - drc, mutants, goals
     - pass (DRC took 78 minutes)
   * - clocks, sdc, constrained, exceptions
     - error: the timing audit of full mode at SS had not finished after the
       command's 60 minutes, on a machine that also ran CI and two layouts
   * - levels
     - fail: it read an earlier partition run's report, not the recorded
       passing one

The slack failures come from how port budgets are counted at this level::

   fail hold/full/SS: -0.20666 ns (at least 0), p0_lane_rx_data[207] to
        u_port0/lane_rx_data[207]; 1024 of 39040 endpoints miss

Budgets count from the mean clock arrival at the registers, and the command
leaves hardened blocks out of that mean. The lane clocks reach no register
of the top's own, so the lane budgets count from the port, while the lane
registers sit about 300 ps further on inside the partitions, and each
partition view's hold arc at ``lane_rx_data`` carries that latency. Flat
timing, which reads both netlists and sees those registers, meets hold in
full and half at +34.7 ps (SS) and +9.9 ps (FF). The rows stand in
``signoff/pending`` with reasons that start with "tool:".

The electrical failure is the price of a fix in ``top_route.rst``. The
rows stop a 2 um macro halo short of the partitions, so the 3 um edge space
east of them has none, and the port buffers that the flow first put in went
west of the partitions. The fix is to give the edge space rows of its own.

The IR failure was first read as a fault of the power grid's plan. M5 and M7 both run
north-south, and the top keeps its M6 straps off the SRAMs so that the
east-west buses have M6 to themselves there. Over the register-file column,
then, no via joins M7 to the M5 straps that feed the SRAMs' M4 pins, and
the column gets its supply only along the thin M5 straps from its ends. The
eight register files of ports 0 and 3, at the ends of the die, see the worst
of it::

   fail drop/VDD: 231.08 % (at most 2), 1.62e+03 mV at
        u_engine0.u_rx.g_pair[0].g_half[0].u_sram.u_macro (58.774, 580.272)

A trial layout with M6 straps over the column at four times the core pitch,
which joins M7 to those M5 straps, read 229.7% (``--only`` run on that
layout), so this is not the cause, or not the whole of it. The trial is not
kept; the cause is still open.

The first run, on the layout whose partition grid had a halo, also failed
grid and lvs: the halo dropped every VSS strap on M7 over the partitions,
and the partitions' VSS was cut off (108 shapes). It failed crossings too,
on the scan inputs into the partitions' lane chains, which are now listed.
