Top clock tree and routing
==========================

The first runs of the top past detailed placement stopped at global
routing, or gave clock trees far over the 600 ps noc_clk insertion. This
record gives the causes and what the flow does about each. Figures are at
SS from the layout tool's estimates unless stated. The trials before the
last partition build read the views of the partition RTL of f5e47d2; the
final run reads those of the frozen RTL (5b4e165), and its layout is the
one signed off (see ``top_signoff.rst``).

Clock tree
----------

With the stock tree the partitions' noc_clk pins were sinks with their
timing views' insertion (about 280 ps), and the tree builder delayed every
top register to meet them after as many levels as a register::

   Latency 417.3 - 723.3 ps, skew 305.9 ps            (CTS-0901, noc_clk)
   u_noc_clock_mux.u_mux  127.278,296.46 AO22x2        (test mux, east side)

The placer had also put the noc test mux on the east side, near the scan
clock port, 126 um from ``noc_clk``. The flow now moves both test muxes
beside the ``noc_clk`` port before the tree, takes the partitions' noc_clk,
ring_clk and scan_clk pins off the tree, and feeds each set from a trunk of
its own (a root buffer and one buffer north and one south). Delay buffers
then go ahead of a trunk, a tree or a test mux's scan leg until the
registers behind them meet.

.. list-table:: Top registers' mean noc_clk arrival, SS, before balancing
   :header-rows: 1

   * - Tree buffers
     - Top registers (ps)
     - Partition pins (ps)
   * - RVT, BUFx4 to BUFx12
     - 613.3
     - 336.6
   * - RVT, BUFx4 to BUFx24
     - 561.9
     - 333.9
   * - RVT, up to BUFx24, clusters of 32
     - 563.0
     - 328.0
   * - LVT, BUFx4 to BUFx24
     - 436.8
     - 271.0

The LVT set was taken. Shift mode needs the trees to meet as well. A first
balance left the top's ring tree 200 ps behind its noc tree in shift, and
flat timing then read 3,250 hold misses inside the partitions between their
ring, noc and lane registers. Another left the scan trunk's root at the
north edge, where the scan_clk port is, and the southern partitions' lane
registers came 94 ps after the northern ones. The final tree balances all
three in shift, with every trunk rooted at the middle of the west edge.

The SRAM clock pins hang on the leaf net of the nearest flop. At first they
were hung on the nearest clock gate as well, which sits higher up the tree,
and one bank was clocked 155 ps ahead of the flop that drives its address
(-72.9 ps of setup). Leaves with SRAM pins get the largest tree buffer,
after one with four regfile pins reached 376 ps of slew.

Routing
-------

Global routing first failed in the 3 um edge space east of the partitions::

   [WARNING GRT-1285] 3750 nets must cross the edge of the area from (133.4, 3.4)
   to (137.2, 599.4) um, but at these settings the router counts 1787 tracks

The lane ports had been spread evenly along the east edge, each with a port
buffer. The rows stop a macro halo short of the partitions, so the edge
space has no rows, and the buffers went west of the partitions, whose nets
then crossed them. The lane ports now sit on the M6 track of the partition
pin that each feeds, with no buffer, and the north and south ports stay
west of the partitions. Sign-off's electrical check wants a buffer at each
port, and fails on these 2,052 ports (see ``top_signoff.rst``).

At global routing the design repair counted 10,306 long wires and 3,893
nets over blocks and put in 34,576 buffers. Setup went from -16.9 ps to
-2,221 ps, and the setup repair spent most of its time taking them out
again. The routes themselves broke eight limits, all on one clock leaf. The
top now repairs slew and load on the placement and on the extracted routes.

Detailed routing then left 323 violations, 259 of them M6 spacing between
the top's M6 straps and the west pins of the two northern partitions. A
halo on the partition grid cut the straps back, but it also dropped every
VSS strap on M7 over the partitions, and sign-off found the partitions'
VSS cut off (grid and LVS). The flow now cuts back only the M6 strap ends
(106 of them) after the grid is built.

Hold at the lane ports
----------------------

After the tree, the lane inputs of one port failed hold by 165.6 ps::

   0.0  0.0 ^ input external delay
   2.3      ^ u_port3/lane_rx_data[141] (ncb_port)
   153.6  167.9   library hold time

The lane registers sit inside the partitions about 300 ps behind the clock
pins, and port budgets count from the mean arrival at the registers. At the
top the lane clocks reach no register of the top's, so the budgets count from
the port, and the views' hold arcs carry the partitions' insertion. Hold
repair had padded three ports with buffers placed in the channels between
the partitions, and in shift mode it put 5,107 to 9,391 hold buffers on the
lane and NoC ports, which overflowed global routing by up to 54,006 tracks.
The flow now leaves the lane inputs' hold, and the lane outputs' hold in
shift, to the flat timing across the levels, which sees the lane registers.
The sign-off modes keep the checks.

In the final run the noc_clk balance ended at 548.7 ps for the top's
registers (419.8 ps before it) and 553.8 ps for the partitions', the ring
trees at 753.9 and 750.3 ps, and in shift the trees met at about 940 ps.

.. list-table:: Final run (frozen RTL), flow SDC, worst slack (ps)
   :header-rows: 1

   * - Stage
     - noc_clk setup, SS
     - noc_clk hold, FF
     - Router violations
   * - clock tree repair (placement estimates)
     - +6.7
     - +6.1
     - not routed
   * - global route repair
     - +13.6
     - +4.7
     - not routed
   * - route repair (extracted)
     - +26.7
     - +9.9
     - 0
