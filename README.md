# Rinkite-NCB

<img src="doc/images/ncb_top_routed_signals.png" alt="routed ncb_top, signal wires up to M4, north up" width="110" align="right">

Rinkite-NCB is a four-port link bridge between an FPGA's NoC and a
neighbouring FPGA. Each port bonds four 64-bit lanes from a transceiver
quad, frames 512-bit link flits with a CRC-32, and runs go-back-N retry and
credit tunneling for eight virtual channels, so one port carries 96 Gb/s of
NoC payload at the full lane rate. It is built in ASAP7 for a 1.0 GHz NoC
clock at SS, 0.63 V, 100 C, as a partition `ncb_port` placed four times
under a top `ncb_top` that holds the NoC engines and all 24 SRAMs. The
picture shows the routed top of the release with its signal wires up to M4
(its `layout_signals.png` from `routed-picture`): the four partitions on the east edge, and west of
each its band with two replay banks and a column of four register files,
which M1 to M4 leave clear. Other pictures of both levels are in
`doc/images/`.

The design is described in `doc/specification.rst` (the specification,
with floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst` and `doc/protocol_models.rst`.
Run records are in `runs/`.

## Status

**Not signed off.** Release 1.2 (commit cf6194f) is the current release,
and the target table below gives its figures. `make signoff` ran on a clean
clone of it in 2 h 59 min on four threads and gave SIGNOFF PASS for
`ncb_port`, and SIGNOFF OPEN for `ncb_top`, with `slack` open on the six
full and half lane-input hold rows alone. These are "tool:" rows: the
command counts the lane budgets from the lane clock pins, which reach no
register of the top's own, while flat timing across both levels, which
sees the lane registers inside the partitions, meets hold there. Every one
of the project's own parts passed, `make handoff` read back 98 of 98 views,
and `make ci` passed on a clean clone. The records are
`runs/closure_round5.rst`, `runs/closure_round4.rst` and
`runs/closure_round3.rst`.

Commit 094748a is the candidate for release 1.3, which recovers power and
area at the top: a clock gate in front of every SRAM clock pin, scan chains
stitched again by clock leaf once the tree is built, global placement that
commits no buffers, hold repair with the kit's hold cells, routed ECO
margins by mode, and partition budgets for the NoC inputs that the top
drives from its registers. Its layout is that of commit 22a06fb, whose
clean-clone `make signoff` (3 h 18 min on four threads) gave the figures below
(`runs/power_area_recovery.rst`). 094748a adds only the partition's
sign-off budgets for those inputs, whose absence failed the partition's
`sdc` check in that run. `make handoff` in that clone built the hand-off
views and read back 98 of 98 findings. The candidate's own clean-clone run
is still to be made, so it is not released.

| Release 1.3 goal | Release 1.2 | Goal | Layout of 22a06fb | State |
|---|---|---|---|---|
| `power_mw` at the workload (estimate, typical-only SRAM views) | 273.49 mW | at most 230 mW | 199.04 mW | met |
| Power of the `registers` run, the nearest to no traffic | 260.67 mW | none | 155.43 mW | |
| Top `cell_area_um2` | 12,604.9 um2 | at most 11,500 um2 | 11,844 um2 (best 11,730.7 um2, layout C) | open after four changes |
| Flat shift hold at FF | +0.8 ps | at least +5 ps | +0.3 ps (best +1.2 ps, 3c84e21), limited by the NoC outputs | open after three attempts |
| Top clock slew at TT | 59.6 ps | at most 55 ps | 25.5 ps | met |

Release 1.3 also keeps the timing margins of release 1.2. On the layout of
22a06fb the partition and the top hold theirs, and flat timing misses two
by less than a picosecond. Both are listed in `signoff/pending` with their
causes.

| Kept figure | Release 1.2 | Layout of 22a06fb | State |
|---|---|---|---|
| Partition setup, hold | +14.6 ps, +6.3 ps | +22.8 ps, +10.1 ps | held |
| Top setup; shift hold at FF | +33.3 ps; +4.6 ps | +37.7 ps; +8.2 ps | held |
| Flat setup | +28.2 ps | +27.5 ps (+38.6 ps on a working build of 0d2bcfb) | missed by 0.7 ps |
| Flat hold, SS / FF | +30.7 / +10.8 ps | +33.4 / +10.4 ps | FF missed by 0.4 ps |
| Mutants caught, partition / top | 29 / 26 of 30 | 29 / 26 of 30 | held |
| Gate-level runs, equivalence, scan shift (44 chains), reset check | pass | pass | held |

The partition's sign-off in that run failed only its `sdc` check, on the
budgets that 094748a declares, and so the top's `levels` check failed with
it. Apart from that the partition passed 27 checks, and the top passed 27
with `slack` open on the six lane-input "tool:" rows and `goals` open on the
cell area. The two gate-level runs from one random start that failed on
layout C pass on this layout, from every start, and their rows are gone.
The project's own parts of that run: layout and clock figures of both
levels (40 and 29 checks), scan shift through 8 and 44 chains, the reset
check (6,136 samples), the partition's rate switches in zero delay and with
routed delays at SS and FF (338 each, shortest phase 0.988 ns at SS at the
switch output, within 1 ns less the duty distortion measured there), both
latencies on the routed netlist (15.25 and 28.0 ns at full rate, 24.75 and
48.0 ns at half) and the five protocol model runs pass. Flat timing fails
on its shift goal alone. The top's rate switches in zero delay pass too
(1,352 of 1,352, shortest phase 1.000 ns).

The table below gives the figures of the release 1.2 run unless a row names
another run.

| Target | Specification | Measured (release 1.2) | Where from | State |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass; `slack` open on the six full and half lane-input rows (tool:) | sign-off | open, listed as tool: |
| Payload of one port, full rate | at least 96 Gb/s | 96.0 Gb/s (three VCs 94.9) | bench `workload`, both sign-off runs | met |
| Credit return, full / half | 25 / 45 ns | 15.25 / 24.75 ns on RTL and routed netlist | bench latency runs; `make latency-netlist` | met |
| Nak to first replayed word, full / half | 36 / 64 ns | 28.0 / 48.0 ns on RTL and routed netlist | same runs | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% (partition), 99.8% / 99.8% (top) | sign-off coverage | met |
| Mutants, all / control | 85% / 70% | partition 96.7% / 90.0%, top 86.7% / 80.0% | sign-off mutants | met |
| Synthesized cells | about 26,000 / 28,000 planned | 28,553 partition, 41,985 top | sign-off design | within the size check |
| Die at 52% | 4.5 to 1 | partition 63.936 x 139.320 um (8,907.6 um2), top 137.268 x 599.400 um (82,278.4 um2, 4.37 to 1) | floorplan; die-area goals 8,910 / 82,300 um2 | met |
| Starting utilization | 52% | 52.0% both levels | `make own-checks` | met |
| Channels between partitions | at most 12 um | 11.976 um | `make own-checks` | met |
| Setup, all modes and corners | 0 ps | partition +14.6 ps (SS); top +33.3 ps; flat +28.2 ps | sign-off slack; `make flat-timing` | met |
| Hold, all modes and corners | 0 ps | partition +6.3 ps; top shift +4.6 ps (FF); top lane inputs in full and half -131.5 ps (views, "tool:" rows; flat +10.8 ps FF) | sign-off slack; `make flat-timing` | open, listed as tool: |
| Flat timing across the levels | no miss | every mode and corner passes; shift hold +24.6 ps (SS), +0.8 ps (FF) | `make flat-timing` | met |
| lane_clk insertion through the mux | at most 420 ps | 305.1 ps (SS, flat) | `make flat-timing` | met |
| noc_clk insertion | at most 600 ps | 517.0 ps (SS, flat) | `make flat-timing` | met |
| Skew | 80 ps per domain, 100 ps noc_clk across levels | lane 12.5 ps, noc across levels 48.4 ps, noc over the top alone 67.8 ps | `make flat-timing`, `make own-checks` | met |
| Clock slew at TT | at most 60 ps | partition 25.9 ps, top 59.6 ps | sign-off clocks | met |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.16% VDD, 0.17% VSS; top 1.34% VDD, 1.29% VSS | sign-off ir | met |
| SLVT share | at most 32% | 0% | `make own-checks` | met |
| DRC, LVS, routing | clean | partition 0, pass, 0; top DRC pass, LVS pass, 0 router violations | sign-off | met |
| Port buffers | a buffer at each switching port | 2,052 lane buffers in the edge space; sign-off electrical passes | sign-off electrical | met |
| Rate switches on the netlist | no lane_clk phase under 1 ns | zero delay: 1,352 of 1,352, shortest 1.000 ns; routed delays of the partition: 338 of 338 at SS and at FF, shortest 0.987 ns (SS) and 0.999 ns (FF) at the switch output, within 1 ns less the duty distortion measured there | `make rate-switch-top`; `make rate-switch-port-sdf` | met |
| Scan shift | every chain | 44 chains bit-exact (8 in the partition alone) | `make scan-shift-top`, `make scan-shift-port` | met |
| Known outputs after reset | no X | 6,136 samples of 15 outputs | `make reset-known` | met |
| Protocol models | no error | all five runs pass | `make model` | met |
| Hand-off views read back | each view | 98 of 98 findings pass on the release 1.2 layouts | `make handoff`, which runs `make handoff-check` | met |

## Releases

Release 1.2 is commit cf6194f, on the layouts described above. To rebuild
it: `git checkout cf6194f`, make `build/` (a link to a scratch folder will
do), and run `make signoff`. Its layouts are those of release 1.1, and it
differs from it in the rate-switch bench, which now passes at FF, and in
the records.
What stays open is listed in `signoff/pending`: the six full and half
lane-input rows of the top ("tool:" rows, met in flat timing). Two figures
sit close to their limits on this layout: shift hold at FF in flat timing
(+0.8 ps) and the top's clock slew at TT (59.6 ps against 60).

Release 1.1 (commit a41c2f7, `runs/closure_round4.rst`) has the same
layouts. Its `make signoff` run failed the routed-delay rate switches at FF
on the bench's comparison, and the top's `record` on a cell area that was
then renewed.

Release 1.0 (commit 316b7a3, `runs/closure_round2.rst`) gave SIGNOFF PASS for
the partition and SIGNOFF FAIL for the top, with hold misses in shift at
the lane inputs (-84.3 ps SS to -128.9 ps FF) and in flat timing (-58.7 ps
SS, -72.5 ps FF). Its layouts should not be used for capture across a
partition's clock trees in shift.

## Building

The project needs the sign-off command `signoff`, and a synthesis tool, a
placer and router that takes OpenROAD's commands, a simulator and an
equivalence checker: `tools/README.rst` names them with their versions and
the steps each one runs. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command, which continuous integration runs (`.ci/run`) |
| `make bench` | every testbench run on the RTL in the simulator (`RUN=word` for some) |
| `make sram-test` | the SRAM wrapper test |
| `make synth-port`, `make place-port` | the partition through synthesis, or detailed placement |
| `make gds-port`, `make views-port` | the partition to GDS, and its LEF and Liberty per corner |
| `make synth-top`, `make place-top`, `make gds-top` | the top, on the partition's routed views, to placement or to GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make own-checks`, `make flat-timing` | layout and clock figures of each level, and flat timing across the levels |
| `make scan-shift-top`, `make reset-known`, `make rate-switch-top`, `make latency-netlist` | the netlist simulations |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their read-back |
| `make rate-switch-port-sdf` | the partition's rate switches with its routed delays at SS and FF |
| `make -f flow/flow.mk LEVEL=ncb_top routed-picture` | pictures of a routed level (`LEVEL=ncb_port` for the partition) |
| `make model` | the protocol models (needs the `rumur` package) |

`build/` holds every result and is never committed.
