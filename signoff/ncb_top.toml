# Sign-off of the top level, with the four partitions as hardened blocks
include = "signoff/ncb_top.limits.toml"
design = "design.json"
# The timing audit of full mode at SS took over the standard 60 minutes at
# 121,000 cells on a shared machine, so every tool gets three times its time.
patience = 3

[files]
synth = "build/ncb_top/synth/ncb_top.v"
def = "build/ncb_top/final/ncb_top.def"
gds = "build/ncb_top/final/ncb_top.gds"

# Modes, the main one first
[[mode]]
name = "full"
sdc = ["constraints/ncb_top/full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/ncb_top/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncb_top/shift.sdc"]

# Scan ports outside shift, timed on each chain's own clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["full", "half"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Two bridges linked port by port, each with its own resets, for a NoC reset
# of one end alone and the protocol model's two double-restart sequences
[[extra_bench]]
top = "ncb_pair_tb"
files = ["model/ncb_model_pkg.sv", "tb/pair/ncb_pair_pkg.sv", "tb/pair/ncb_pair_agent.sv", "tb/pair/ncb_pair_channel.sv", "tb/pair/ncb_pair_tb.sv"]
plusargs = ["+test=reset_a +seed=1", "+test=reset_a_half +seed=2", "+test=second_reset_before_header +seed=3", "+test=restart_answered_earlier +seed=4", "+test=both_ends +seed=5 +verilator+rand+reset+2"]

# Port 0 with its own upstream model, looped to port 1. Uncredited flits on one
# VC around its ingress grants must be dropped, also in a grant's own cycle,
# and the upstream must still hold as many credits as the bridge counts
[[extra_bench]]
top = "ncb_credit_tb"
files = ["model/ncb_model_pkg.sv", "tb/ncb_bench_pkg.sv", "tb/ncb_noc_agent.sv", "tb/ncb_lane_channel.sv", "tb/credit/ncb_credit_tb.sv"]
plusargs = ["+test=credit_rule +seed=1", "+test=credit_rule +seed=2", "+test=credit_rule +seed=3"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "ncb_port"
lef = "build/ncb_port/views/ncb_port.lef"
gds = "build/ncb_port/views/ncb_port.gds"
lib = { slow = "build/ncb_port/views/ncb_port_slow.lib", typical = "build/ncb_port/views/ncb_port_typical.lib", fast = "build/ncb_port/views/ncb_port_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after global placement, so the RTL ties scan_out[11:0] low"

[power]
mode = "full"
workload = "test=workload"

# Goals of release 1.3, beside the specification's limits. Flat shift hold
# at FF (at least +5 ps) is the project's own flat timing figure.
[[goal]]
figure = "power_mw"
max = 230.0

[[goal]]
figure = "cell_area_um2"
max = 11500.0

[[goal]]
figure = "clock_slew_ps"
max = 55.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "ring_rst_n"]
to = ["u_noc_reset_sync.stage1", "u_ring_reset_sync.stage1"]
reason = "asynchronous reset pins into the top's three-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["noc_rst_n", "ring_rst_n", "p*_lane_rst_n"]
to = ["u_port*.noc_rst_n", "u_port*.ring_rst_n", "u_port*.lane_rst_n"]
reason = "asynchronous reset pins passed on to the partitions, each of which synchronizes them itself and is checked at its own level"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine*.u_ingress.overflow", "u_port*.link_up", "u_port*.port_rst"]
reason = "NOC_STATUS levels into ring_clk through u_top_registers.u_status_sync"

[[crossing]]
scheme = "other"
from = ["u_port*.rx_count", "u_port*.rx_restart", "u_port*.rx_data", "u_port*.rx_vc", "u_port*.rx_last", "u_port*.rx_ack", "u_port*.rx_credit", "u_port*.rx_epoch"]
reason = "RX FIFO head of each partition, stored in lane_clk and read through the pointer mux only after its write pointer has passed u_rx_fifo.u_sync_write, a structure that the partition's own sign-off checks"

[[crossing]]
scheme = "other"
modes = ["full", "half"]
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data into the partitions' lane chains, which in full and half mode reaches no register, since scan_en holds every scan flop on its functional input; the constraints time the scan ports in shift only"
