First placement of both levels
==============================

The first pass of the flow took both levels from synthesis to detailed
placement on the trial RTL at ``DESKEW_DEPTH = 4`` (commit b38db0c, four
threads). Slack below is from the flow's timing stage at the slow corner with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Die (um)
     - Placed utilization
     - noc_clk setup (ps)
     - lane_clk setup (ps)
     - Hold (ps)
   * - ncb_port
     - 30,658
     - 65.77 x 143.64
     - 60.2%
     - -23.6
     - +533.9 (full), +1682.1 (half)
     - -8.6
   * - ncb_top
     - 45,942 own
     - 138.08 x 616.68
     - 59.3%
     - -35.5 (flow SDC)
     - positive
     - not recorded

In the partition the worst noc_clk path runs from the RX FIFO's read select
to the ``rx_*`` outputs. It is within 5% of the period, and the clock tree
and repair stages are expected to close it.

At the top, full and half mode read -969.6 ps on noc_clk and -465 ps on the
lane clocks. Every one of these paths is a scan pass-through of a partition
(for example ``u_port0/scan_out[6]`` to ``scan_out[18]``), which crosses the
610 um die and was timed against a functional clock with 40% of the period
outside. The scan ports carry no function in those modes, so the
constraints must take them out of the functional modes with a written
reason, and time them in shift mode only.

The synthesized sizes were well above plan. The partition gave 29,427 to
31,840 cells for ``DESKEW_DEPTH`` 2 to 6, so the depth was set to 2, nearest
the planned 26,000. The top gave 45,942 cells of its own against a planned
28,000.

Not run: clock trees, routing, extraction and sign-off timing.
