# Rinkite-NCB

<img src="doc/images/ncb_top_placed.png" alt="ncb_top after detailed placement, north up" width="120" align="right">

Rinkite-NCB is a four-port link bridge between an FPGA's NoC and a
neighbouring FPGA. Each port bonds four 64-bit lanes from a transceiver
quad, frames 512-bit link flits with a CRC-32, and runs go-back-N retry and
credit tunneling for eight virtual channels, so one port carries 96 Gb/s of
NoC payload at the full lane rate. It is built in ASAP7 for a 1.0 GHz NoC
clock at SS, 0.63 V, 100 C, as a partition `ncb_port` placed four times
under a top `ncb_top` that holds the NoC engines and all 24 SRAMs. The
picture shows the placed top: four partitions on the east edge, and west of
each its band with two replay banks and four register files. Pictures of
both routed levels are in `doc/images/`.

The design is described in `doc/specification.rst` (the specification,
with floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst` and `doc/protocol_models.rst`.
Run records are in `runs/`.

## Status

**Not signed off.** Both levels were rebuilt from the frozen RTL (commit
5b4e165) with the flow of commit 7530319 (lane-grouped partition pins, port
buffers in the edge space, the power grid fix, an ECO stage on the routed
layout) and went through a whole `signoff run --record` each. The partition
gives SIGNOFF PASS. The top passed 21 checks, and 6 more failed only on pending rows that this round cleared, now taken off the list (not rerun since) (the power grid, port buffers, levels, and the timing audit, which now finishes in 88 minutes); it stays open on hold at the lane inputs and on one unbounded lane-clock crossing at the partitions' scan inputs. Flat timing passes in full and
half and fails hold in shift. The open items stand in `signoff/pending`, and
`runs/closure_round1.rst` gives the causes and the figures before and after.

| Target | Specification | Measured | Where from | State |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run --record`, flow of 7530319 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL as run: 21 checks pass; ir, electrical, clocks, sdc, exceptions and levels failed only on pending rows that nothing failed under any more (now removed); open: slack (hold at the lane inputs) and constrained (lane_clk_a to lane_clk_b at the partitions' lane scan_in pins); see `runs/closure_round1.rst` | `signoff run --record`, flow of 7530319 | open, listed |
| Payload of one port, full rate | at least 96 Gb/s | 96.0 Gb/s (three VCs 94.9) | bench `workload`, both sign-off runs | met |
| Credit return, full / half | 25 / 45 ns | 15.25 / 24.75 ns on RTL and routed netlist | bench latency runs; `make latency-netlist` on this round's netlists | met |
| Nak to first replayed word, full / half | 36 / 64 ns | 28.0 / 48.0 ns on RTL and routed netlist | same runs | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% (partition) | sign-off coverage | met |
| Mutants, all / control | 85% / 70% | 93.3% / 80% (partition) | sign-off mutants | met |
| Synthesized cells | about 26,000 / 28,000 planned | 28,553 partition, 42,013 top | RTL freeze, 5b4e165 | within the size check |
| Die at 52% | 4.5 to 1 | partition 63.936 x 139.320 um (8,907.6 um2), top 137.268 x 599.400 um (82,278.4 um2, 4.37 to 1) | floorplan; die-area goals 8,910 / 82,300 um2 | met |
| Starting utilization | 52% | 52.0% both levels | `make own-checks` | met |
| Channels between partitions | at most 12 um | 11.976 um | `make own-checks` | met |
| Setup, all modes and corners | 0 ps | partition +11.3 ps (SS); top passes | sign-off slack | met |
| Hold, all modes and corners | 0 ps | partition +2.4 ps (FF); top: lane inputs -182.8 ps full (views, a "tool:" row, flat +9.9 ps FF) and -128.9 ps shift (FF, flat fails too) | sign-off slack; `make flat-timing` | open, listed |
| Flat timing across the levels | no miss | full and half pass; shift fails hold, -58.7 ps (SS), -72.5 ps (FF) | `make flat-timing` | open, listed |
| lane_clk insertion through the mux | at most 420 ps | 307.6 ps (SS, flat) | `make flat-timing` | met |
| noc_clk insertion | at most 600 ps | 532.8 ps (SS, flat) | `make flat-timing` | met |
| Skew | 80 ps per domain, 100 ps noc_clk across levels | lane 14.8 ps, noc across levels 52.8 ps, noc over the top alone 62.0 ps | `make flat-timing`, `make own-checks` | met |
| Static IR drop | 1.0% partition, 2.0% top | 0.16% partition; top 1.34% VDD, 1.29% VSS | sign-off ir | met |
| SLVT share | at most 32% | 0% | `make own-checks` | met |
| DRC, LVS, routing | clean | partition 0, pass, 0; top DRC pass, LVS pass, 0 router violations | sign-off | met |
| Port buffers | a buffer at each switching port | 2,052 lane buffers in the edge space; sign-off electrical passes | sign-off electrical | met |
| Rate switches on the netlist | no lane_clk phase under 1 ns | 1,352 of 1,352 switches, shortest phase 1.000 ns | `make rate-switch-top`, this round's routed netlists, zero delay | met |
| Scan shift | every chain | 44 chains bit-exact (8 in the partition alone) | `make scan-shift-top`, `make scan-shift-port`, this round's netlists | met |
| Known outputs after reset | no X | 6,136 samples of 15 outputs | `make reset-known`, this round's netlists | met |
| Protocol models | no error | all five runs pass; the old armed flag fails as expected | `make model` | met |

What is open, in short: hold in shift mode between the partitions' clock
trees and at the lane inputs (flat timing and the top's sign-off agree on
it); hold at the lane inputs in full and half, which only the top's
sign-off reads (a "tool:" row, since flat timing meets it); and the unbounded
crossing between a port's two lane clocks at the partitions' lane scan
inputs, which needs an exclusive clock group at the top. The
netlist simulations (scan shift, reset, rate switches, latencies) pass on
this round's netlists, but `make signoff` has not yet run from a clean clone
in one piece.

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
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make model` | the protocol models (needs the `rumur` package) |

`build/` holds every result and is never committed.
