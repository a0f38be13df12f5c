Top placement on the partition's routed views
=============================================

The first placement of the top read the partition's abstract from its placed
database, and timed full and half mode at -969.6 ps and later at -7,245 ps
on the scan outputs. In that abstract the partition's clock to
``scan_out[0]`` arc was 7.7 ns, because the placed partition had no buffers
on its chain outputs yet::

   7755.60 7755.60 v u_port0/scan_out[0] (ncb_port)
           8383.10   data arrival time
           -7183.10   slack (VIOLATED)

The top now reads the partition's routed LEF and slow Liberty. The scan
ports also crossed the 610 um die on functional clocks with 40% of the
period outside. No function reads ``scan_in`` or drives ``scan_out`` outside
shift, so the constraints now time them in shift mode alone, where the
10 ns period covers the crossing.

That left one noc_clk path: the top's ack-pointer update in ``retry_exec``,
a subtraction feeding a 10-bit compare as a ripple of full adders
(-75.2 ps). Both distances are now taken from the new ack and each is
compared with the window, so the subtractions run side by side.

.. list-table:: Worst setup slack at SS, ideal clocks (ps)
   :header-rows: 1

   * - Clock
     - Placed abstract
     - Routed views
     - Routed views, ack compare split (9cee70a)
   * - noc_clk, full and half
     - -779.0
     - -75.2
     - +10.7
   * - lane clocks, full
     - -7,245.6
     - +748.6
     - +748.6
   * - lane clocks, half
     - -6,103.1
     - +1,788.5
     - +1,788.5
   * - scan_clk, shift
     - -2,685.6
     - +4,133.4
     - +4,212.7

Hold reads -8.6 ps before the clock tree, as expected. Not run: the top's
clock tree, routing and sign-off, and flat timing across the levels.
