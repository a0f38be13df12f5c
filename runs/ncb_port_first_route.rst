First route of ncb_port
=======================

The partition was taken from detailed placement through clock trees, repair,
routing, fill, GDS and timing views (``make gds-port views-port``), on a
netlist synthesized from the working tree on top of commit 6d02ba0, with four
threads. The stages from the clock tree to the views take about five
minutes, and detailed routing ends with no marker after five iterations. The first routed layout was judged by a sign-off run
with ``--only timing``, and the final one by a whole run, which took 44
minutes.

Read twice, the SDC doubled the port delays
-------------------------------------------

The first repair after the tree read the flow SDC on top of the one that the
checkpoint had loaded before the tree. The old input delays, without a
reference pin, stayed beside the new ones, so every lane input was timed as
arriving at the clock root and missed hold by 245 ps. Hold repair put in
2,805 buffers. We now load the checkpoint without constraints, estimate the
wires, set ``::clock_tree_built`` and read the SDC once. The same repair then
needed 1,332 hold buffers, and the inputs missed hold by the 70 ps that the
5% derates on a 330 ps clock path cost.

Shift mode against the functional port budgets
----------------------------------------------

In shift mode scan_clk drives all three trees, and the ports are timed
against the mean arrival over every register. The lane registers sit behind
the test mux and the clock switch, so the first tree had them at 330 ps at the
slow corner, the noc registers at 158 ps and the ring registers at 117 ps.
Hold repair in shift mode therefore delayed the noc outputs by up to 200 ps,
which broke their setup budget in full and half mode::

   fail output_setup/full/SS: -0.29951 ns (at least 0),
        u_rx_fifo.g_direct.read_select[0]$_DFFE_PP_/QN to rx_data[243];
        436 of 757 endpoints miss, by 27.28 ns in all

The two demands cannot both be met with trees that far apart, so the tree
step now puts a chain of ``BUFx2`` cells at the noc_clk and ring_clk roots
(``CTS_ROOT_DELAY``). Seven and nine buffers overshot the lane tree and cost
the noc inputs 10% of the extra latency in derates, so we settled on five and
seven. All three trees now arrive within 7 ps of each other at the slow corner
(noc 299 ps, lane 306 ps, ring 303 ps). Repair also runs once in each sign-off
mode on the global routes, shift first, so that the functional modes have
the last word on setup.

The layout tool read a late lane clock in shift mode
----------------------------------------------------

In shift mode the release flops of the clock switch are clocked by scan_clk
as well, and the layout tool counted their data edge at the AND gates as a
clock arrival at every lane register (up to 731 ps where the sign-off timer
reads 330 ps). Its mean arrival, which the port delays refer to, came out at
408 ps against the sign-off timer's 280 ps, and shift-mode repair padded the
noc inputs for hold that sign-off does not ask for. A run with the root
delay but without this fix still missed setup on 27 noc inputs by up to
19 ps at the slow corner. The flow now disables the arcs from
``u_open_a/B`` and ``u_open_b/B`` before it reads any SDC behind the tree
(``CLOCK_DATA_PINS``). The excerpt is in ``tools/logs``.

Port buffers
------------

The first sign-off found 507 ports that met logic with no buffer between.
Every port except the clocks now gets a ``BUFx2`` before the tree, and the
repairs are told to keep them.

Results
-------

Slack is the worst of all clocks at each corner in ps, from the sign-off
timer.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final layout
   * - full, setup at SS
     - -299.5 (rx_data)
     - +12.2
   * - full, setup at TT
     - -43.5
     - +80.7
   * - full, hold at FF
     - -0.4 (scan_in[5])
     - +2.0
   * - shift, hold at FF (without the gating check)
     - met
     - met
   * - ports without a buffer
     - 507
     - 0
   * - noc_clk latency at SS
     - 159
     - 299
   * - lane_clk latency at SS (full)
     - 310
     - 306
   * - hold buffers
     - not counted
     - 2,709
   * - cell area (um2), utilization
     - not recorded
     - 5,492, 65.4%
   * - router violations
     - 0
     - 0

The whole run passed placement, grid, routing, drc, lvs, ir, power, clocks,
electrical, sdc, constrained, exceptions, equiv, rtl, gatesim and crossings.
The clocks check reads a skew of 60 ps over all registers and their clocks,
and no port register lies more than 24 ps from its clock's mean arrival,
where the tightest limit is 50 ps (noc_clk). Half mode gives the same slack
as full mode. The verdict is FAIL on three checks::

   fail gating_hold/shift/SS: -4.7224 ns (at least 0),
        u_clock_switch.release_a_stage2$_DFF_PP1_/QN to u_clock_switch.u_open_a/B
   fail all: 70 % (at least 85), 21 of 30 caught
   error run: runs/signoff.csv has no row for ncb_port

The first is the shift SDC's, described below. The second is the bench's
mutant score and the third needs a recorded run, and neither depends on the
layout.

Open
----

The shift SDC has no ``set_disable_inferred_clock_gating`` on the two AND
gates of the switch, which the functional SDCs have, so sign-off reports a
gating hold check on ``u_open_a/B`` and ``u_open_b/B`` of about -4.7 ns in
shift mode at every corner. The fix belongs in the constraints. Until it is
there, the flow disables those inputs in its own sessions.

The flow SDC leaves test_mode free, which leaves a clock gating check on the
select of each test mux that no buffer can meet (-4.95 ns). Repair skips it.

The RTL has moved on since this netlist. The same flow run from the floorplan
on the netlist synthesized afterwards reaches +13.2 ps of setup at the slow
corner and -2.2 ps of hold in shift mode at the fast corner, by the layout
tool's own timing. That layout has not been through sign-off.

ASAP7 has no antenna rules, so the antenna stage checks nothing.
The flow's own timing reports use the layout tool's extraction, and only
the sign-off timer is taken as the result.
