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

**Not signed off.** Both levels have been taken from the frozen RTL
(commit 5b4e165) through the whole flow to GDS and through a whole
`signoff run` each. The partition passes every check but the comparison with
its earlier recorded figures. The top fails four checks, for reasons listed
in `signoff/pending` and `runs/top_signoff.rst`. The project's own checks
(layout and clock figures, flat timing across the levels, scan shift, reset,
rate switches, netlist latencies, protocol models) have all run. Figures
below come from the runs named in the table, on the RTL of 5b4e165 and the
flow of the commit given.

| Target | Specification | Measured | Where from | State |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `signoff run --record`, RTL 5b4e165, partition flow as of 1082908 | met |
| Top sign-off | SIGNOFF PASS | 21 checks pass (DRC, LVS, bench, equiv, crossings among them); fails electrical, slack (hold at the lane inputs), ir, levels; clocks, sdc, constrained, exceptions not judged (audit run timed out); see `runs/top_signoff.rst` | `signoff run --record`, RTL 5b4e165, flow of fbdb919 | open, listed |
| Payload of one port, full rate | at least 96 Gb/s | 96.0 Gb/s (three VCs 94.9) | bench `workload`, both sign-off runs | met |
| Credit return, full / half | 25 / 45 ns | 15.25 / 24.75 ns on RTL and routed netlist | bench latency runs; `make latency-netlist` | met |
| Nak to first replayed word, full / half | 36 / 64 ns | 28.0 / 48.0 ns on RTL and routed netlist | same runs | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% (partition), 99.8% / 99.8% (top) | sign-off coverage | met |
| Mutants, all / control | 85% / 70% | 93.3% / 80% (partition), 26 of 30 (top's own bench) | sign-off mutants | met |
| Synthesized cells | about 26,000 / 28,000 planned | 28,553 partition, 42,013 top | RTL freeze, 5b4e165 | within the size check |
| Die at 52% | 4.5 to 1 | partition 63.936 x 139.320 um, top 137.268 x 599.400 um (4.37 to 1) | floorplan | frozen |
| Starting utilization | 52% | 52.0% both levels | `make own-checks` | met |
| Channels between partitions | at most 12 um | 11.976 um | `make own-checks` | met |
| Setup, all modes and corners | 0 ps | partition +10.2 ps (SS); top passes | sign-off slack | met |
| Hold, all modes and corners | 0 ps | partition +5.5 ps (FF); top -206.7 ps at the lane inputs (views), +9.9 ps flat (FF) | sign-off slack; `make flat-timing` | open (tool, flat passes) |
| Flat timing across the levels | no miss | full and half pass; shift fails hold, -189.1 ps (SS) | `make flat-timing` | open, listed |
| lane_clk insertion through the mux | at most 420 ps | 309.3 ps (SS, flat), 332.8 ps (partition alone) | `make flat-timing`, `make own-checks` | met |
| noc_clk insertion | at most 600 ps | 534.6 ps (SS, flat) | `make flat-timing` | met |
| Skew | 80 ps per domain, 100 ps noc_clk across levels | lane 13.1 ps, noc across levels 71.0 ps; noc over the top alone 84.6 ps | `make flat-timing`, `make own-checks` | open (top noc 84.6 ps) |
| Static IR drop | 1.0% partition, 2.0% top | 0.22% partition; top 231% at the end register files | sign-off ir | open, listed |
| SLVT share | at most 32% | 0% | `make own-checks` | met |
| DRC, LVS, routing | clean | partition 0, pass, 0; top DRC pass, LVS pass, 0 router violations | sign-off | met |
| Rate switches on the netlist | no lane_clk phase under 1 ns | 1,352 of 1,352 switches, shortest phase 1.000 ns | `make rate-switch-top`, routed netlists, zero delay | met |
| Scan shift | every chain | 44 chains bit-exact (lane 991 to 992, noc 904 and 1,440, ring 88 and 198 flops) | `make scan-shift-top` | met |
| Known outputs after reset | no X | 6,136 samples of 15 outputs | `make reset-known` | met |
| Protocol models | no error | all five runs pass; the old armed flag fails as expected | `make model` | met |

What is open, in short: the top's lane ports have no port
buffer (electrical); hold at the lane inputs fails in the views, because
the command counts the lane budgets from the port at a level where the lane
clocks reach only the partitions (a "tool:" row; flat timing meets it in full
and half); the register files at the die's ends are cut off from the power
grid (IR drop, cause not yet found); flat timing fails hold in shift inside the partitions;
the top's noc_clk skew is 84.6 ps against 80. Each stands in
`signoff/pending` with its figure, cause and fix.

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
