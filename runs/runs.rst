Runs
====

One row per run that reached a stage, newest last. Slack is the worst over
all clocks and modes at the slow corner, in ps, with ideal clocks before the
clock tree. Area is the placed standard-cell area without the SRAMs and
partitions. A record of each run that decided something is linked from its
row.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `first_placement`_
     - ncb_port
     - b38db0c
     - detailed placement
     - -23.6 (noc_clk)
     - not recorded
     - -8.6
     - not routed
     - not routed
     - not recorded
   * - `first_placement`_
     - ncb_top
     - b38db0c
     - detailed placement
     - -35.5 (noc_clk, flow SDC); -969.6 (full and half, scan ports)
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded

   * - `ncb_port_first_route`_
     - ncb_port
     - RTL of 3cb66bb
     - sign-off (SIGNOFF FAIL)
     - +12.2 (SS, full and half)
     - 0
     - +2.0 (FF); -4.7 ns gating hold in shift
     - 0
     - 0
     - 5,492
   * - `ncb_port_signoff`_
     - ncb_port
     - RTL of f5e47d2
     - sign-off (24 checks pass)
     - +11.6 (SS, full and half)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 5,579
   * - `top_placement`_
     - ncb_top
     - 9cee70a
     - detailed placement
     - +10.7 (noc_clk, full and half)
     - 0
     - -8.6 (ideal clocks)
     - not routed
     - not routed
     - not recorded

   * - `ncb_port_signoff_freeze`_
     - ncb_port
     - RTL of 5b4e165 (frozen)
     - sign-off (25 checks pass)
     - +10.2 (SS, full and half)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 5,532
   * - `top_route`_
     - ncb_top
     - fbdb919
     - GDS
     - +26.7 (noc_clk, flow SDC, extracted)
     - 0
     - +9.9 (FF)
     - 1 gcell edge at global route
     - 0
     - 12,808
   * - `top_signoff`_
     - ncb_top
     - same layout
     - sign-off
     - +32.9 (sign-off)
     - 0
     - -206.7 (lane inputs, views)
     - as above
     - 0
     - 12,808

   * - `closure_round1`_
     - ncb_port
     - 7530319
     - sign-off (27 checks pass)
     - +11.3 (SS, full and half)
     - 0
     - +2.4 (FF)
     - 23 gcell edges over adjusted capacity at global route, all with free tracks
     - 0
     - 5,520
   * - `closure_round1`_
     - ncb_top
     - 7530319
     - sign-off
     - +16.5 (noc_clk, flow, extracted)
     - 0
     - -182.8 (lane inputs, views); flat shift -58.7
     - repaired global route with free tracks on every edge
     - 0
     - 12,866

   * - `closure_round2`_ (release run)
     - ncb_port
     - 316b7a3
     - sign-off (27 checks pass), layout identical to the first round's
     - +11.3 (SS, full and half)
     - 0
     - +2.4 (FF)
     - as in the first round
     - 0
     - 5,520
   * - `closure_round2`_ (release run)
     - ncb_top
     - 316b7a3
     - sign-off (27 checks pass), layout identical to the first round's
     - +24.3 (sign-off)
     - 0
     - -182.8 (lane inputs, views); flat shift -58.7 SS, -72.5 FF
     - as in the first round
     - 0
     - 12,866
   * - `closure_round2`_ (attempt 4, scratch)
     - ncb_top
     - clock ECO on register groups, partition of 316b7a3
     - GDS, flat timing
     - not recorded
     - not recorded
     - flat shift -72.9 SS, -52.9 FF
     - not recorded
     - 0
     - not recorded
   * - `closure_round2`_ (attempt 5, scratch)
     - ncb_port
     - flow of db58e7b
     - sign-off (28 checks pass)
     - +11.0 (SS, full and half)
     - 0
     - +7.9 (FF)
     - not recorded
     - 0
     - 5,502
   * - `closure_round2`_ (attempt 5, scratch)
     - ncb_top
     - flow of db58e7b
     - sign-off (27 checks pass; clocks fails on slew at 2 pins)
     - +23.6 (sign-off)
     - 0
     - shift lane inputs -14.6 SS, -49.3 FF; flat shift -47.4 SS, -30.0 FF
     - not recorded
     - 0
     - 12,637
   * - `closure_round3`_ (lane lead, scratch)
     - ncb_top
     - flow of 6231201 with a lane lead in the clock ECO
     - flat timing
     - -316.3 (noc_clk, full, flat)
     - -13,125.3 (flat)
     - shift -34.5 SS, -12.6 FF (flat, lane outputs)
     - not recorded
     - 0
     - not recorded
   * - `closure_round3`_ (scratch)
     - ncb_port
     - 6231201
     - sign-off (SIGNOFF PASS, 28 checks)
     - +14.6 (SS)
     - 0
     - +6.3
     - not recorded
     - 0
     - 5,615
   * - `closure_round3`_ (scratch)
     - ncb_top
     - 6231201
     - sign-off (26 checks pass; slack open on the full and half lane-input rows)
     - +22.0 (sign-off); +17.9 (flat)
     - 0
     - full and half lane inputs -131.5 (tool: rows; flat +10.0 FF); shift +32.2 SS, +2.1 FF; flat shift +24.5 SS, +1.7 FF
     - not recorded
     - 0
     - 12,658
   * - `closure_round4`_ (make signoff, clean clone)
     - ncb_port
     - 0746ef2
     - sign-off (SIGNOFF PASS, 28 checks), layout identical to the third round's
     - +14.6 (SS)
     - 0
     - +6.3
     - not recorded
     - 0
     - 5,615
   * - `closure_round4`_ (make signoff, clean clone)
     - ncb_top
     - 0746ef2
     - sign-off (28 checks pass; record failed on cell area, renewed; slack open on the full and half lane-input rows)
     - +33.3 (sign-off); +28.2 (flat)
     - 0
     - full and half lane inputs -131.5 (tool: rows; flat +10.8 FF); shift +31.2 SS, +4.6 FF; flat shift +24.6 SS, +0.8 FF
     - not recorded
     - 0
     - 12,605
   * - `closure_round5`_ (make signoff, clean clone)
     - ncb_port
     - cf6194f
     - sign-off (SIGNOFF PASS, 28 checks), layout identical to the fourth round's
     - +14.6 (SS)
     - 0
     - +6.3
     - not recorded
     - 0
     - 5,615
   * - `closure_round5`_ (make signoff, clean clone)
     - ncb_top
     - cf6194f
     - sign-off (SIGNOFF OPEN, 29 checks pass; slack open on the full and half lane-input rows alone), layout identical to the fourth round's; every own part passes
     - +33.3 (sign-off); +28.2 (flat)
     - 0
     - full and half lane inputs -131.5 (tool: rows; flat +10.8 FF); shift +31.2 SS, +4.6 FF; flat shift +24.6 SS, +0.8 FF
     - not recorded
     - 0
     - 12,605
   * - `power_area_recovery`_ (layout A)
     - ncb_top
     - b5f13b2
     - GDS, flow timing only
     - -587.6 (full, SS)
     - not recorded
     - +11.3 (full, FF)
     - not recorded
     - 0
     - 12,189 (route repair)
   * - `power_area_recovery`_ (layout C)
     - ncb_port
     - cbafb7c
     - sign-off (SIGNOFF PASS, 27 checks)
     - +12.1
     - 0
     - +7.3
     - not recorded
     - 0
     - 5,476
   * - `power_area_recovery`_ (layout C)
     - ncb_top
     - cbafb7c
     - sign-off (SIGNOFF FAIL: gatesim, slack, goals), own parts
     - +19.5 (sign-off); +31.6 (flat)
     - 0
     - shift FF -1.6 (sign-off); flat shift FF -9.8
     - not recorded
     - 0
     - 11,731
   * - `power_area_recovery`_ (layout D)
     - ncb_top
     - cbafb7c with placement buffers
     - ECO
     - +31.4 (full, SS, flow)
     - 0
     - +9.4 (full, FF, flow)
     - not recorded
     - 0 (router)
     - 11,995
   * - `power_area_recovery`_ (layout E)
     - ncb_port
     - cbafb7c with two partition settings
     - sign-off (27 checks pass; record not renewed)
     - +12.9
     - 0
     - +5.6
     - not recorded
     - 0
     - 5,479
   * - `power_area_recovery`_ (layout E)
     - ncb_top
     - cbafb7c with two partition settings
     - GDS, flat timing
     - +13.0 (flat)
     - 0
     - flat shift FF -1.1
     - not recorded
     - 0 (router)
     - 12,018
   * - `power_area_recovery`_ (layout F)
     - ncb_top
     - 3c84e21
     - GDS, flat timing
     - +23.6 (flat)
     - 0
     - flat FF +8.2; flat shift FF +1.2
     - not recorded
     - 0 (router)
     - 11,739
   * - `power_area_recovery`_ (layout F, clean clone)
     - ncb_port
     - 6d7d58b
     - sign-off (SIGNOFF PASS, 28 checks); run stopped there
     - +12.9
     - 0
     - +5.6
     - not recorded
     - 0
     - 5,479
   * - `power_area_recovery`_ (layout G)
     - ncb_top
     - 0d2bcfb's ECO on layout F's routes
     - GDS, flat timing, sign-off slack and gate-level runs only
     - +47.6 (sign-off); +38.6 (flat)
     - 0
     - flat FF +10.8; sign-off shift FF +10.0
     - not recorded
     - 0 (router)
     - not recorded
   * - `power_area_recovery`_ (layout G, clean clone)
     - ncb_port
     - c3aa258
     - sign-off (SIGNOFF PASS, 28 checks); run stopped there
     - +11.6
     - 0
     - +8.0
     - not recorded
     - 0
     - 5,484
   * - `power_area_recovery`_ (layout H, clean clone)
     - ncb_port
     - 22a06fb
     - sign-off (SIGNOFF FAIL: sdc, on the budgets that 094748a declares)
     - +22.8
     - 0
     - +10.1
     - not recorded
     - 0
     - 5,450
   * - `power_area_recovery`_ (layout H, clean clone)
     - ncb_top
     - 22a06fb
     - sign-off (SIGNOFF FAIL: levels; open: slack, goals), own parts
     - +37.7 (sign-off); +27.5 (flat)
     - 0
     - shift FF +8.2 (sign-off); flat FF +10.4; flat shift FF +0.3
     - not recorded
     - 0
     - 11,844
   * - `ingress_deskew_fixes`_ (layout I)
     - ncb_top
     - 699e870
     - GDS, flat timing and own checks
     - -785.8 (flat, full, SS)
     - -10,079.5
     - flat FF +10.4
     - not recorded
     - 0
     - not recorded
   * - `ingress_deskew_fixes`_ (layout J)
     - ncb_port
     - 960dee4
     - sign-off (SIGNOFF FAIL: mutants, on the skew bench's build)
     - +22.8
     - 0
     - +10.1
     - not recorded
     - 0
     - 5,450
   * - `ingress_deskew_fixes`_ (layout J)
     - ncb_top
     - 960dee4
     - sign-off (SIGNOFF FAIL: size, levels, record; open: slack, goals), own parts
     - +9.1 (sign-off); +34.2 (flat)
     - 0
     - shift FF +5.1 (sign-off); flat FF +10.4; flat shift FF +1.2
     - not recorded
     - 0
     - 11,910
   * - `ingress_deskew_fixes`_ (layout K)
     - ncb_top
     - 3a05d05
     - GDS, flat timing
     - -452.9 (flat, full, SS)
     - -9,335.7
     - flat FF +12.6; flat shift FF +2.9
     - not recorded
     - 0
     - not recorded
   * - `ingress_deskew_fixes`_ (release 1.3, clean clone)
     - ncb_port
     - c7045af
     - sign-off (SIGNOFF PASS, 27 checks), own parts
     - +22.8
     - 0
     - +10.1
     - not recorded
     - 0
     - 5,450
   * - `ingress_deskew_fixes`_ (release 1.3, clean clone)
     - ncb_top
     - c7045af
     - sign-off (SIGNOFF OPEN: size, slack, goals), own parts (flat timing fails in shift)
     - +9.1 (sign-off); +34.2 (flat)
     - 0
     - shift FF +5.1 (sign-off); flat FF +10.4; flat shift FF +1.2
     - not recorded
     - 0
     - 11,910
   * - `credit_rule_counter_clear`_ (layout L, first top run)
     - ncb_top
     - 1ae239b
     - GDS
     - -92.5 (flow, SS, a credit adder net)
     - not recorded
     - FF +6.7; shift FF +3.1
     - not recorded
     - 0
     - not recorded
   * - `credit_rule_counter_clear`_ (layout L)
     - ncb_port
     - 686e29d
     - sign-off (SIGNOFF FAIL: record), own parts
     - +36.3
     - 0
     - +11.2
     - not recorded
     - 0
     - 5,448
   * - `credit_rule_counter_clear`_ (layout L)
     - ncb_top
     - 686e29d
     - sign-off (SIGNOFF FAIL: gatesim, levels, record; open: size, slack, goals), own parts (flat timing fails in shift)
     - +25.6 (sign-off); +26.9 (flat)
     - 0
     - shift FF +2.3 (sign-off); flat FF +12.5; flat shift FF +0.7
     - not recorded
     - 0
     - 12,030
   * - `credit_rule_counter_clear`_ (release 1.4, clean clone)
     - ncb_port
     - 51e6d21
     - sign-off (SIGNOFF PASS, 27 checks), own parts
     - +36.3
     - 0
     - +11.2
     - not recorded
     - 0
     - 5,448
   * - `credit_rule_counter_clear`_ (release 1.4, clean clone)
     - ncb_top
     - 51e6d21
     - sign-off (SIGNOFF OPEN: gatesim, size, slack, goals), own parts (flat timing fails in shift)
     - +25.6 (sign-off); +26.9 (flat)
     - 0
     - shift FF +2.3 (sign-off); flat FF +12.5; flat shift FF +0.7
     - not recorded
     - 0
     - 12,030

.. _first_placement: first_placement.rst
.. _ncb_port_first_route: ncb_port_first_route.rst
.. _top_placement: top_placement.rst
.. _ncb_port_signoff: ncb_port_signoff.rst
.. _ncb_port_signoff_freeze: ncb_port_signoff_freeze.rst
.. _top_route: top_route.rst
.. _top_signoff: top_signoff.rst
.. _closure_round1: closure_round1.rst
.. _closure_round2: closure_round2.rst
.. _closure_round3: closure_round3.rst
.. _closure_round4: closure_round4.rst
.. _closure_round5: closure_round5.rst
.. _power_area_recovery: power_area_recovery.rst
.. _ingress_deskew_fixes: ingress_deskew_fixes.rst
.. _credit_rule_counter_clear: credit_rule_counter_clear.rst
