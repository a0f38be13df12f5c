# Rinkite-NCB

Rinkite-NCB is a four-port link bridge between an FPGA's NoC and a
neighbouring FPGA. Each port bonds four 64-bit lanes from a transceiver
quad, frames 512-bit link flits with a CRC-32, and runs go-back-N retry and
credit tunneling for eight virtual channels, so one port carries 96 Gb/s of
NoC payload at the full lane rate. It is built in ASAP7 for a 1.0 GHz NoC
clock at SS, 0.63 V, 100 C, as a partition `ncb_port` placed four times
under a top `ncb_top` that holds the NoC engines and all 24 SRAMs.

<img src="doc/images/ncb_top_placed.png" alt="ncb_top after detailed placement, north up" width="120" align="right">

The design is described in `doc/specification.rst` (the specification,
with floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst` and `doc/protocol_models.rst`.

## Status

Not signed off. The design is at its trial netlist: RTL, testbench,
constraints and the flow through detailed placement. Figures below come from
commit FIGURES_COMMIT.

TARGETS_TABLE

## Building

The tools that the project needs are the sign-off command `signoff`, a
synthesis tool, a placer and router that takes OpenROAD's commands, a
simulator and an equivalence checker; `tools/README.rst` names them with
their versions and which step each one runs. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what continuous integration runs (`.ci/run`) |
| `make synth-port`, `make place-port` | the partition through synthesis, or through detailed placement |
| `make synth-top`, `make place-top` | the top, with the partition's abstract |
| `make bench` | every testbench run on the RTL in the simulator |
| `make model` | the protocol models (needs the `rumur` package) |

`build/` holds every result and is never committed.
