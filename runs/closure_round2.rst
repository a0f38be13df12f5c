Closure, second round, and the release run
==========================================

This round fixed the lane-clock crossing that the first round's audit found,
ran ``make signoff`` from a clean clone in one piece for the first time (the
release run, commit 316b7a3), and tried two more ways of closing hold in
shift across the levels. The release run rebuilt both layouts byte for byte
as in the first round (same DEF and netlist checksums), so the first round's
figures stand and the hand-off and routed-delay runs of this round apply to
the release layout.

Lane-clock crossing at the partitions' scan inputs
--------------------------------------------------

The first round's audit failed ``constrained`` in full and half::

   fail crossings/full: p0_lane_clk_a to p0_lane_clk_b: no bound on the
        paths to u_port0/scan_in[0], u_port0/scan_in[1] and 3 more

Outside shift the top released every scan input with one full false path.
A lane chain's input is timed on the mode's lane clock, and the partition's
view also has setup arcs at that pin against the idle lane clock, so the
false path removed the bound of a crossing between the two lane clocks. Each
scan input is now released only toward its own chain's clock. The pair with
the idle lane clock keeps a bound of the scan_clk period, the rate at which
the chains are used. A bound of the lane period was tried first and missed by
8.4 ps at port 3, whose input crosses the whole die (27 buffers, 1.27 ns at
SS), and on paths that only shift uses that bound has no meaning. With the
10 ns bound the timer reads 7,991 ps of slack there.

In the release run ``crossings`` (9 of 9), ``constrained`` (26 of 26),
``exceptions`` and ``sdc`` pass at the top. ``record`` failed, because the
exceptions that the run records moved with the new constraints (24
exceptions against 22 recorded, 11,912 excepted endpoints against 11,832).
The figures were renewed with ``signoff run --only exceptions --record`` on
the release layout.

The release run
---------------

``make signoff`` ran from a clean clone of 316b7a3 in 3 h 30 min on the
flow's pinned thread count (four), with the exploration runs below and one
CI run beside it.

.. list-table:: Parts of the release run
   :header-rows: 1

   * - Part
     - Result
   * - ``signoff-port``
     - SIGNOFF PASS, 27 checks (setup +11.3 ps SS, hold +2.4 ps FF, shift
       hold +11.8 ps FF, IR 0.16%)
   * - ``signoff-top``
     - SIGNOFF FAIL: 27 checks pass, ``record`` fails (see above), ``slack``
       open on the nine listed hold rows at the lane inputs
   * - ``own-checks``
     - 40 of 40 (partition), 29 of 29 (top)
   * - ``flat-timing``
     - full and half pass at SS and FF; shift fails hold, -58.7 ps (SS) and
       -72.5 ps (FF)
   * - ``scan-shift-port``, ``scan-shift-top``
     - pass, 8 and 44 chains
   * - ``reset-known``
     - pass, 6,136 samples of 15 outputs at each level
   * - ``rate-switch-port``, ``rate-switch-top``
     - pass, 338 and 1,352 switches, zero delay
   * - ``latency-netlist``
     - pass, credit return 15.25 / 24.75 ns and nak to replay 28.0 / 48.0 ns (full / half)
   * - ``model``
     - pass, all five model runs (the longest 273 s)

The routed-delay rate switch (``make rate-switch-port-sdf``) and the hand-off
read-back (``make handoff-check``) came later than 316b7a3 and ran on the
same layout outside the release run: 338 of 338 switches at SS and at FF, and
98 of 98 read-back findings. ``make handoff`` in the release clone then built
every view of both levels in 5 min 43 s, and the read-back of that folder
passed 98 of 98 too.

Hold in shift across the levels
-------------------------------

In shift, scan_clk reaches each partition through three pins, and the
partition's own sign-off times shift with all three on one edge. Flat timing
shows what the top delivers. On the release layout, at FF, the worst path
(``u_credit_sync``, noc to lane) launches at 424 ps and captures at 564 ps:
about 90 ps of real lateness of port 0's lane tree, and 5% OCV over some
450 ps of clock on each side, less 17 ps of common path. The lateness has
three parts::

   partition pins, SS / FF (ps)      noc_clk  ring_clk  scan_clk
   u_port0, before the clock ECO       451.7     456.2     476.3  (SS)
                                       296.9     321.4     342.1  (FF)
   partition latency behind the pin    298.8     318.3     327.5  (SS)
                                       152.8     159.0     174.3  (FF)

The partition's scan_clk pin sat on its north edge, 80 um of wire from the
clock switch in the middle, so the lane tree scaled less from SS to FF than
the noc tree, and its two partitions on one trunk branch differed by 22 to
25 ps. The fixed root delays (five cells on noc_clk, seven on ring_clk) left
the partition's own trees 29 ps (SS) and 22 ps (FF) apart. And the clock ECO
matched the pins at SS only.

.. list-table:: Flat timing in shift, worst hold (ps)
   :header-rows: 1

   * - Attempt
     - SS
     - FF
     - Notes
   * - release layout (first round's clock ECO)
     - -58.7
     - -72.5
     - pins matched at SS
   * - 4: clock ECO on register groups at SS and FF
     - -72.9
     - -52.9
     - the ECO reads each partition's latency behind each pin per corner;
       spread planned 42.1, reached 48.5 ps
   * - 5: ring_clk and scan_clk pins beside noc_clk, root delays 3 and 8
     - -47.4
     - -30.0
     - lane inputs pass at SS; spread 20.5 ps without any ECO cell
   * - 5b: as 5, ECO on pins at SS and FF
     - -31.3
     - -44.8
     - delay cells ahead of the trunk branches came out 39 ps instead of
       25.5 ps, so the legs overshot

Attempt 5 moves the partition's ``ring_clk`` and ``scan_clk`` pins onto the
west edge beside ``noc_clk`` (the other pins keep their tracks), so the top's
three trunks take the same way and the partition's lane tree starts 30 um from
the clock switch. The partition was rebuilt and signed off (SIGNOFF PASS, 28
checks; setup +11.0 ps SS, hold +7.9 ps FF, shift hold +9.5 ps FF, noc_clk
latency inside the partition 265.8 ps against 296.0). The noc_clk root delay
had to stay three cells short of the lane tree: with the noc registers later
than the mean in shift, the shift repair padded the NoC inputs with hold
buffers, and noc_clk setup fell to -25 ps and -104 ps in the two runs with
five cells.

A fourth idea was checked and not built: stating a window of pin arrivals in
the partition's shift constraints (``set_clock_latency -source`` with early
and late values on the three pins). Paths between two pins then get the
window as pessimism, which is the aim, but every input timed against a
register's reference pin gets it as well, since no common path is credited
there: the lane inputs went from +6.7 ps to -13.3 ps at FF with a 20 ps
window, and all 1,024 lane inputs and the NoC inputs would need padding.

What limits attempt 5: the top's trunks still add 5% OCV over about 100 ps
on each side, the partition's shift hold margin is 9.5 ps at FF, and the
registers behind the three pins still spread 20 ps. A step that the ECO
plans from the measured effect of its own cells, and a partition shift
repair with some 25 ps of extra hold margin on paths between its trees
alone, are the next things to try.

Attempt 5 is the flow of db58e7b, on ``main`` after the release. Its scratch
top went through a whole ``signoff run`` (not through ``make signoff``). The
shift hold rows at the lane inputs improved a lot, but ``clocks`` failed on
a slew that the release layout does not have::

   fail hold/shift/SS: -0.014569 ns, p1_lane_rx_data[155] to u_port1/lane_rx_data[155];
        111 of 39110 endpoints miss        (release: -84.3 ps, 823 endpoints)
   fail hold/shift/FF: -0.049267 ns, 1028 of 39110 endpoints miss  (release: -128.9 ps)
   fail slew/full/TT: 90.574 ps (at most 60), u_engine1.u_rx.write_vc[1]$_DFF_P_/CLK;
        2 of 15927 pins over

The worst pin is on a leaf that drives one flop and the clock pins of two
register files (four pins), since the clock tree stage hangs each SRAM clock
pin on the leaf of the nearest flop and here two macros found the same
one-flop leaf. A cap on SRAM pins per leaf in that step is the fix to try.
Setup +23.6 ps, cell area 12,637 um2, the full and half lane-input rows
-188.9 to -116.6 ps as before.
