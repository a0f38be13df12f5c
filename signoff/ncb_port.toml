# Sign-off of the port partition, tested where it stands as dut.u_port0
include = "signoff/ncb_port.limits.toml"
design = "designs/ncb_port.json"

[files]
synth = "build/ncb_port/synth/ncb_port.v"
def = "build/ncb_port/final/ncb_port.def"
gds = "build/ncb_port/final/ncb_port.gds"

# Modes, the main one first
[[mode]]
name = "full"
sdc = ["constraints/ncb_port/full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/ncb_port/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncb_port/shift.sdc"]

# Two bridges linked port by port, each with its own resets, on the top's RTL
# as the main bench: a NoC reset of one end alone reaches the partition's
# restart handling only here
[[extra_bench]]
top = "ncb_pair_tb"
files = ["rtl/macro_models/fakeram_256x128.v", "rtl/macro_models/fakeregfile_128x64.v", "rtl/sram/sram_sp_256x128.sv", "rtl/sram/sram_tp_128x64.sv", "rtl/top/top_registers.sv", "rtl/top/noc_ingress.sv", "rtl/top/noc_credit.sv", "rtl/top/retry_exec.sv", "rtl/top/replay_write_queue.sv", "rtl/top/replay_buffer.sv", "rtl/top/link_packer.sv", "rtl/top/rx_buffer.sv", "rtl/top/noc_egress.sv", "rtl/top/port_engine.sv", "rtl/top/ncb_top.sv", "model/ncb_model_pkg.sv", "tb/pair/ncb_pair_pkg.sv", "tb/pair/ncb_pair_agent.sv", "tb/pair/ncb_pair_channel.sv", "tb/pair/ncb_pair_tb.sv"]
plusargs = ["+test=reset_a +seed=1", "+test=reset_a_half +seed=2", "+test=second_reset_before_header +seed=3", "+test=restart_answered_earlier +seed=4", "+test=both_ends +seed=5 +verilator+rand+reset+2"]

# Port budgets of the partition, derived in its constraints from the top's
# paths across the boundary
[[timing.port]]
name = ["rx_data", "rx_vc", "rx_last", "rx_ack", "rx_credit", "rx_epoch"]
modes = ["full", "half"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["tx_data", "tx_vc", "tx_last", "tx_seq", "tx_epoch", "tx_count", "deq_valid", "deq_vc"]
modes = ["full", "half"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rx_ready", "tx_valid"]
modes = ["full", "half"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["rx_*", "tx_*", "replay_*", "deq_*", "port_rst", "link_up"]
modes = ["full", "half"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["lane_rx_data", "lane_tx_data"]
modes = ["full", "half"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["full", "half"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["full", "half"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

[power]
mode = "full"
workload = "test=workload"

# Crossings
[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "lane_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its own three-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.memory"]
to = ["u_tx_fifo.read_data"]
reason = "TX FIFO entries, loaded into the head register only after the write pointer has passed u_tx_fifo.u_sync_write"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory"]
reason = "RX FIFO entries, read through the pointer mux to the rx_* pins only after the write pointer has passed u_rx_fifo.u_sync_write"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_sync.count_gray"]
reason = "Gray-coded cumulative dequeue counts per VC"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_link.epoch"]
reason = "Gray-coded replay epoch, which announces a replay request"

[[crossing]]
scheme = "qualified"
from = ["u_rx_link.replay_seq", "u_rx_link.replay_restart"]
to = ["u_replay_sync.replay_seq", "u_replay_sync.replay_restart"]
reason = "replay start and restart flag, held from the epoch change and sampled once the epoch has passed u_replay_sync.u_sync_epoch"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request", "u_handshake.acknowledge", "u_rx_link.link_up"]
reason = "NoC reset handshake and link status, single-bit levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.rate", "u_registers.link_enable"]
reason = "CONTROL bits into the lane side and both clock switch branches"

[[crossing]]
scheme = "static"
from = ["u_registers.replay_timer"]
reason = "REPLAY_TIMER enters the lane side unsynchronized and can change under a running link on a software write or a ring reset. A value torn for one lane cycle can start one replay early or late, or end the up timeout early and cost a retrain, which the interface accepts."

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.event_gray", "u_registers.lane_status", "u_handshake.port_rst"]
reason = "Gray-coded event counters and status levels into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.clear_request", "u_registers.clear_done"]
reason = "event counter clear request and its acknowledge, single-bit levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.live_a", "u_clock_switch.live_b", "u_clock_switch.enable_a", "u_clock_switch.enable_b", "u_clock_switch.activity_a[2]", "u_clock_switch.activity_b[2]"]
reason = "clock switch branch states into the other branch, branch enables into the ring and lane sides, and source activity toggles, single-bit levels"

[[crossing]]
scheme = "reset"
from = ["u_clock_switch.release_a", "u_clock_switch.release_b"]
reason = "stopped-source release, set asynchronously and released through two flops on the source clock"

[[crossing]]
scheme = "other"
from = ["u_ring_reset.stage3"]
to = ["u_clock_switch.activity_a", "u_clock_switch.activity_b"]
reason = "the ring reset clears the free-running activity counters asynchronously, and the ring side only looks for changes of bit 2, so an uneven release of the clear costs at most one missed edge"
