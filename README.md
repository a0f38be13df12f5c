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
each its band with two replay banks and four register files.

The design is described in `doc/specification.rst` (the specification,
with floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst` and `doc/protocol_models.rst`.
Run records are in `runs/`.

## Status

**Not signed off.** The RTL, testbench, protocol models, three-mode
constraints and the flow of both levels through detailed placement are in
place, and the partition has been routed to GDS and through a whole sign-off
run, which passes everything but its mutant score. The top has not been routed yet. The RTL is not frozen.

| Target | Specification | Measured | Where from | State |
|---|---|---|---|---|
| Payload of one port, full rate | at least 96 Gb/s | 96.0 Gb/s | bench `workload`, commit 983c884 | met on RTL |
| Credit return, full / half rate | 25 / 45 ns | 15.25 / 27.25 ns | bench `latency_full`, `latency_half`, 983c884 | met on RTL |
| Nak to first replayed word, full / half | 36 / 64 ns | 28.0 / 52.0 ns | same runs | met on RTL |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.8% | `signoff --only coverage`, 983c884 | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 16 of 20 | `signoff --only mutants`, 983c884 | open, listed in `signoff/pending` |
| Partition cells | about 26,000 planned | 28,263 (`DESKEW_DEPTH` 2) | synthesis, 9cee70a | within the size check |
| Top's own cells | about 28,000 planned | 42,013 | synthesis, 9cee70a | within the size check (51,000) |
| Starting utilization | 52% | 51.9% partition, 52.0% top | floorplan, b38db0c | met |
| Channels between partitions | at most 12 um | 12 um | top floorplan | met |
| Partition sign-off | SIGNOFF PASS | 24 checks pass; equiv passes after a flow fix; mutants 21 of 30 | `signoff run --record`, partition RTL of f5e47d2 | open (mutants) |
| Partition setup / hold, all modes | 0 ps | +11.6 ps (SS) / +4.5 ps (FF); shift +5.18 ns / +10.3 ps | same run | met |
| lane_clk insertion through the mux | at most 420 ps | 304 ps (SS) | first partition route, RTL of 3cb66bb | met in the partition |
| noc_clk insertion | at most 600 ps | 297 ps in the partition | same | top trunk not built |
| Skew | 80 ps per domain, 100 ps noc_clk across levels | 89.5 ps over all partition clocks (sign-off figure) | partition sign-off, f5e47d2 | per-domain script not written |
| Static IR drop | 1.0% partition, 2.0% top | 0.16% partition | partition sign-off, f5e47d2 | top not run |
| SLVT share | at most 32% | 0 (RVT and LVT only) | synthesis settings | met |
| Partition DRC, LVS, routing | clean | 0, pass, 0 violations | same run | met |
| Top placement, slow corner, ideal clocks | within about 5% | noc_clk +10.7 ps, lane +748.6 ps, shift +4,212.7 ps | `make place-top`, 9cee70a | met |

What is open, in short: the mutant score is one short; the protocol model
finds two sequences with a second NoC reset inside one restart, whose fix (a
restart number in the markers) passes in the model and is not yet in the
RTL; a NoC reset of one end alone is covered by the model only; the top's
clock trees, routing and sign-off, flat timing across the levels, the scan
shift simulation and the netlist rate-switch simulation have not run. Each
miss that a check reports stands in `signoff/pending`.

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
| `make synth-top`, `make place-top` | the top, on the partition's routed views |
| `make model` | the protocol models (needs the `rumur` package) |

`build/` holds every result and is never committed.
