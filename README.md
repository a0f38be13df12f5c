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

**Not signed off.** Release 1.4 (commit 51e6d21) is the current release,
and the table below gives its figures. It mends two faults: ingress let a
NoC flit on the pins in its grant's own cycle spend that grant, and a port's
event counters could read 1 after a power-up with lane_clk_b idle. Both levels were laid
out again (layout L, built by commit 686e29d), and the top's ECO in shift
mode now repairs hold alone. `make signoff` on a clean clone of 51e6d21
(1 h 35 min on four threads) gave SIGNOFF PASS for `ncb_port` and SIGNOFF
OPEN for `ncb_top`, whose open items are all listed in `signoff/pending`:

- `slack`: the six full and half lane-input hold rows. These are "tool:"
  rows: the command counts the lane budgets from the lane clock pins, which
  reach no register of the top's own, while flat timing across both
  levels, which sees the lane registers inside the partitions, meets hold
  there.
- `gatesim`: two runs of the final top netlist from the command's third
  random start (latency_full seed 2, slip seed 5). These are "tool:" rows:
  the command's simulator does not pass the bench's first noc_clk edge
  through the top's clock multiplexer, so the design sees three edges where
  the bench checks its outputs at the fourth. `make netlist-bench` runs both
  on the final netlists of both levels from a random start in the project's
  simulator, and both pass. The other 20 gate runs pass.
- `size`: 43,638 cells of the top's own against 25,500, which is 1.5 times
  the planned 17,000. The plan did not count the VC and last bits that the
  top keeps in flops beside the SRAM words.
- `goals`: the top's cell area, 12,030 um2 against the release goal of
  11,500 um2.

Of the project's own parts, flat timing fails in shift mode, on scan_clk's
skew at SS (92.6 ps against 80) and on the release goal of +5 ps of shift
hold at FF (+0.7 ps). Every other part passed, `make handoff` read back 98
of 98 findings, and `make ci` passed on a clean clone of 51e6d21 in 11 min
38 s. The record is `runs/credit_rule_counter_clear.rst`, and the layouts are
byte-identical to those of the first clean-clone run of 686e29d, on which
the figures were first measured.

| Target | Specification | Measured (release 1.4) | Where from | State |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | sign-off | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass; open: `slack` (six lane-input rows, tool:), `gatesim` (two runs, tool:), `size`, `goals` | sign-off | open, listed |
| Payload of one port, full rate | at least 96 Gb/s | 96.0 Gb/s (three VCs 94.3) | bench `workload`, both sign-off runs | met |
| Credit return, full / half | 25 / 45 ns | 15.25 / 24.75 ns on RTL and routed netlist | bench latency runs; `make latency-netlist` | met |
| Nak to first replayed word, full / half | 36 / 64 ns | 28.0 / 48.0 ns on RTL and routed netlist | same runs | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.6% (partition), 99.8% / 99.8% (top) | sign-off coverage | met |
| Mutants, all / control | 85% / 70% | partition 96.7% / 95.0%, top 90.0% / 80.0% | sign-off mutants | met |
| Synthesized cells | 26,000 partition, 17,000 top's own (the size check allows 1.5 times) | 28,546 partition, 43,638 top | sign-off size | partition met, top open (listed) |
| Die at 52% | 4.5 to 1 | partition 63.936 x 139.320 um (8,907.6 um2), top 137.268 x 599.400 um (82,278.4 um2, 4.37 to 1) | floorplan; die-area goals 8,910 / 82,300 um2 | met |
| Starting utilization | 52% | 52.0% both levels | `make own-checks` | met |
| Channels between partitions | at most 12 um | 11.976 um | `make own-checks` | met |
| Setup, all modes and corners | 0 ps | partition +36.3 ps (SS); top +25.6 ps (SS, the RX FIFO crossing); flat +26.9 ps | sign-off slack; `make flat-timing` | met |
| Hold, all modes and corners | 0 ps | partition +11.2 ps; top shift +2.3 ps (FF); top lane inputs in full and half -131.7 ps (views, "tool:" rows; flat +12.5 ps FF) | sign-off slack; `make flat-timing` | open, listed as tool: |
| Flat timing across the levels | no miss | full and half pass at SS and FF; shift fails on scan_clk skew at SS; shift hold +24.7 ps (SS), +0.7 ps (FF) | `make flat-timing` | open (skew) |
| lane_clk insertion through the mux | at most 420 ps | 313.6 ps (SS, flat) | `make flat-timing` | met |
| noc_clk insertion | at most 600 ps | 498.0 ps (SS, flat) | `make flat-timing` | met |
| Skew | 80 ps per domain, 100 ps noc_clk across levels | lane 13.1 ps, noc across levels 47.4 ps, noc over the top alone 66.5 ps; scan_clk in shift 92.6 ps (SS), 39.7 ps (FF) | `make flat-timing`, `make own-checks` | open (scan_clk at SS, listed) |
| Clock slew at TT | at most 60 ps | partition 24.0 ps, top 28.5 ps | sign-off clocks | met |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.20%, top 0.82% | sign-off ir | met |
| SLVT share | at most 32% | 0% | `make own-checks` | met |
| DRC, LVS, routing | clean | partition 0, pass, 0; top DRC pass, LVS pass, 0 router violations | sign-off | met |
| Port buffers | a buffer at each switching port | lane buffers in the edge space; sign-off electrical passes | sign-off electrical | met |
| Rate switches on the netlist | no lane_clk phase under 1 ns | zero delay: 1,352 of 1,352, shortest 1.000 ns; routed delays of the partition: 338 of 338 at SS and at FF, shortest 0.986 ns (SS) and 0.998 ns (FF) at the switch output, within 1 ns less the duty distortion measured there | `make rate-switch-top`; `make rate-switch-port-sdf` | met |
| Scan shift | every chain | 44 chains bit-exact (8 in the partition alone) | `make scan-shift-top`, `make scan-shift-port` | met |
| Known outputs after reset | no X | 6,136 samples of 15 outputs | `make reset-known` | met |
| Protocol models | no error | all five runs pass | `make model` | met |
| Lane skew beyond range at `DESKEW_DEPTH` 6 | stays in training | four runs pass | `make skew-bench` | met |
| Counters after a power-up with lane_clk_b idle | 0 | eight runs pass | `make power-up-bench` | met |
| Testbench on the final netlists | every run | two runs pass from a random start | `make netlist-bench` | met |
| Hand-off views read back | each view | 98 of 98 findings pass on the layouts of 686e29d | `make handoff`, which runs `make handoff-check` | met |

| Release goal | Release 1.3 | Goal | Release 1.4 | State |
|---|---|---|---|---|
| `power_mw` at the workload (estimate, typical-only SRAM views) | 199.32 mW | at most 230 mW | 199.63 mW | met |
| Top `cell_area_um2` | 11,910 um2 | at most 11,500 um2 | 12,030 um2 | open after four changes |
| Flat shift hold at FF | +1.2 ps | at least +5 ps | +0.7 ps, at `u_engine1.u_rx.entry_credit[44]` | open after three attempts |
| Top clock slew at TT | 26.9 ps | at most 55 ps | 28.5 ps | met |

## Releases

Release 1.4 is commit 51e6d21, on the layouts of commit 686e29d. To
rebuild it: `git checkout 51e6d21`, make `build/` (a link to a scratch
folder will do), and run `make signoff`. Against release 1.3 it holds the
ingress credit rule, the counter clear after a power-up, the upstream models
of the testbench that spend a grant from the next cycle on, the power-up and
netlist benches, and the top's ECO that leaves slew and wire length to the
full and half runs (`runs/credit_rule_counter_clear.rst`). What stays open
is listed in `signoff/pending`.

Release 1.3 (commit c7045af, `runs/ingress_deskew_fixes.rst`) gave SIGNOFF
PASS for the partition and SIGNOFF OPEN for the top on the lane-input
"tool:" rows, the size and the cell-area goal. Its ingress let a flit in its
grant's own cycle spend the grant, and its counters could read 1 after a
power-up with lane_clk_b idle.

Release 1.2 (commit cf6194f, `runs/closure_round5.rst`) has the layouts of
release 1.1. Its `make signoff` gave SIGNOFF PASS for the partition and
SIGNOFF OPEN for the top on the six lane-input "tool:" rows, and every own
part passed. Two figures sat close to their limits there: shift hold at FF
in flat timing (+0.8 ps) and the top's clock slew at TT (59.6 ps against
60). Its size check allowed three times the planned cells, and its ingress
and deskew carry the faults that release 1.3 mends.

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
| `make skew-bench` | the partition at `DESKEW_DEPTH` 6 against three and four words of lane skew |
| `make power-up-bench` | the port counters after a power-up with lane_clk_b idle, from set start states |
| `make synth-port`, `make place-port` | the partition through synthesis, or detailed placement |
| `make gds-port`, `make views-port` | the partition to GDS, and its LEF and Liberty per corner |
| `make synth-top`, `make place-top`, `make gds-top` | the top, on the partition's routed views, to placement or to GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make own-checks`, `make flat-timing` | layout and clock figures of each level, and flat timing across the levels |
| `make scan-shift-top`, `make reset-known`, `make rate-switch-top`, `make latency-netlist` | the netlist simulations |
| `make netlist-bench` | two testbench runs on the final netlists of both levels from a random start |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their read-back |
| `make rate-switch-port-sdf` | the partition's rate switches with its routed delays at SS and FF |
| `make -f flow/flow.mk LEVEL=ncb_top routed-picture` | pictures of a routed level (`LEVEL=ncb_port` for the partition) |
| `make model` | the protocol models (needs the `rumur` package) |

`build/` holds every result and is never committed.
