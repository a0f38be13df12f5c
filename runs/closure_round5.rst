Closure, fifth round: the rate-switch bench's steady check
==========================================================

The fourth round's clean run left one of the project's own parts failing:
the partition's rate switches with routed delays, at the fast corner, where
167 of 338 switches failed the bench's steady-rate check. No phase was under
the limit there. This round found the failure in the bench's comparison,
fixed it, and ran ``make signoff`` again on a clean clone.

The failing check
-----------------

After each switch the bench watches lane_clk for 96 ns at the switch output
and at a lane register, and requires every phase to lie within the new half
period plus the duty distortion that the same probe showed at full rate
before the first switch, plus 1 ps. At FF the full-rate distortion was
0.001 ns at the switch output and 0.003 ns at the register, so the bound at
half rate was 0.002 and 0.004 ns. Every switch to half rate, passing or not,
showed the same phases, exactly on that bound::

   p0 steady full rate: switch output 95 phases, high 1.001 to 1.001, low 0.999 to 0.999 ns
   1212.8 ns p0 full->half running ...: pass
   2802.8 ns p0 full->half stopped after rest 0 ...: pass
   4492.8 ns p0 full->half stopped before rest 0 ...: FAIL lane_clk not steady at the new rate
             (47 phases, high 2.002 to 2.002, low 1.998 to 1.998 ns, 0 unknown);

Each phase is the difference of two absolute times of several microseconds
in floating point, so the departure came out a rounding error above or
below the bound, and the verdict followed the time in the run, not the
waveform. A run that
printed the departure and the bound to nine digits showed 0.002000000
against 0.002000000 for every switch to half rate. The phase-limit check of
the same bench already allowed half a picosecond for this, and the steady
check did not.

The fix
-------

The steady check now passes a departure that is within half a picosecond of
its bound (the simulator's resolution is 1 ps), and the 1 ps margin is a
plusarg, ``steady_margin_ns`` (commit cf6194f). The bound itself is
unchanged. On the layouts of release 1.1 the bench then passed 338 of 338
switches at SS and at FF. With ``+steady_margin_ns=0`` and the short
setting list (``+during_steps=0 +at_fall_repeats=0``) every one of the five
switches to half rate fails at FF, so the check still sees a phase 1 ps
beyond its bound.

Results of the run
------------------

``make signoff`` ran on a clean clone of cf6194f, on the flow's four threads,
with nothing else heavy on the machine while the top's sign-off ran. It
took 2 h 59 min (10,725 s) and ended with ``make signoff: every part
passed``. The DEF files and routed netlists of both levels came out byte for
byte as in the fourth round's clean build, so every layout figure of release
1.1 stands.

.. list-table::
   :header-rows: 1

   * - Part
     - Fourth round (0746ef2)
     - This round (cf6194f)
   * - ``ncb_port`` sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``ncb_top`` sign-off
     - SIGNOFF FAIL, 28 checks pass; ``record`` failed on cell area
     - SIGNOFF OPEN, 29 checks pass; ``slack`` open on the six lane-input rows alone
   * - own checks
     - 40 of 40, 29 of 29
     - 40 of 40, 29 of 29
   * - flat timing
     - PASS in every mode and corner
     - PASS in every mode and corner, the same figures
   * - scan shift
     - 8 and 44 chains
     - 8 and 44 chains
   * - known outputs after reset
     - 6,136 samples of 15 outputs
     - 6,136 samples of 15 outputs
   * - rate switches, zero delay
     - 338 of 338, 1,352 of 1,352
     - 338 of 338, 1,352 of 1,352
   * - rate switches, routed delays
     - SS 338 of 338; FF 171 of 338
     - SS 338 of 338; FF 338 of 338
   * - latencies on the netlist
     - credit 15.25 / 24.75 ns, replay 28.0 / 48.0 ns
     - the same
   * - protocol models
     - every run passes
     - every run passes

The sign-off verdicts and the open items, from the run's log::

   SIGNOFF PASS ncb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   OPEN  slack        48 of 54 items passed, 805 s
           fail hold/full/SS: -0.12968 ns (at least 0), p2_lane_rx_data[188] to u_port2/lane_rx_data[188];
                1024 of 39040 endpoints miss
           fail hold/half/SS: -0.1315 ns (at least 0), p2_lane_rx_data[188] to u_port2/lane_rx_data[188];
                1024 of 39040 endpoints miss
           (and the same endpoints at TT and FF, -99.4 to -86.7 ps)
   SIGNOFF OPEN ncb_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

Flat timing across the levels, in the same run, sees the lane registers
behind those inputs and meets hold there::

   mode   corner    setup_wns    setup_tns   hold_wns     hold_tns   noc_ins  noc_skew  lane_ins lane_skew  verdict
   full   slow           28.2          0.0       30.7          0.0     517.0      48.4     302.9      12.5  PASS
   full   fast          349.7          0.0       10.8          0.0     306.8      45.5     164.5      12.6  PASS
   half   slow           28.2          0.0       30.7          0.0     517.0      48.4     305.1      12.5  PASS
   half   fast          349.7          0.0       10.8          0.0     306.8      45.5     166.0      12.6  PASS
   shift  slow         4455.6          0.0       24.6          0.0         -         -         -         -  PASS
   shift  fast         4592.9          0.0        0.8          0.0         -         -         -         -  PASS

The routed-delay rate switches, fast corner::

   p0 duty distortion at full rate before the switches: 0.001 ns at the switch output, 0.003 ns at the lane register
   shortest phase in the switch windows: 0.999 ns at the switch output, 0.997 ns at the lane register
   rate switches: 338 passed, 0 failed
   RATE SWITCH PASS

``make handoff`` on the same build wrote every view in 6 min 11 s, and the
read-back passed 98 of 98.

``make ci`` passed on a clean clone of cf6194f in 1,132 s, run while the
partition was being built.

What stays open
---------------

The top's six full and half lane-input hold rows stay "tool:" rows in
``signoff/pending``. The command times the lane inputs from the lane clock
pins, because those clocks reach no register of the top's own, and the
partitions' lane registers sit about 300 ps behind the pins. Flat timing,
which sees those registers, passes hold in every mode and corner (worst hold
of the design +30.7 ps SS, +10.8 ps FF).

The weaknesses of this layout are those of release 1.1 and were not worked
on in this round: flat shift hold at FF is +0.8 ps, the top's clock slew at
TT is 59.6 ps against 60, and the clock ECO's spread of the shift groups is
36.1 ps. The top's mutants stand at 26 of 30, exactly at the bar.
