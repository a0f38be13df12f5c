# Timing exceptions of the partition
# The top sources this file once for each partition, with prefix set to the
# instance path, when it times the levels flat.

if {![info exists prefix]} {
  set prefix ""
}

# Every crossing family keeps a setup bound without clock latency and drops
# its hold check.
proc bound_crossing {bound args} {
  set_max_delay $bound -ignore_clock_latency {*}$args
  set_false_path -hold {*}$args
}

# FIFO Gray pointers
# Each pointer changes one bit per step, so bit skew under one noc_clk period
# lets the far side see only the old or the new value.
bound_crossing 1000 -from [get_cells ${prefix}u_rx_fifo.write_gray*] -to [get_cells ${prefix}u_rx_fifo.u_sync_write.stage1*]
bound_crossing 1000 -from [get_cells ${prefix}u_rx_fifo.read_gray*] -to [get_cells ${prefix}u_rx_fifo.u_sync_read.stage1*]
bound_crossing 1000 -from [get_cells ${prefix}u_tx_fifo.write_gray*] -to [get_cells ${prefix}u_tx_fifo.u_sync_write.stage1*]
bound_crossing 1000 -from [get_cells ${prefix}u_tx_fifo.read_gray*] -to [get_cells ${prefix}u_tx_fifo.u_sync_read.stage1*]

# FIFO entries
# An entry is stored a write cycle before its pointer moves, and the pointer
# then spends two read cycles in the synchronizer. A word that arrives within
# one noc_clk period is therefore settled before the read side uses it. The RX
# FIFO has no head register, so its entries run through the read mux straight
# to the rx_* pins and on to the top's registers. The bound is put on every
# noc_clk endpoint behind them, which in the partition alone means the rx_*
# pins with their output delay.
bound_crossing 1000 -from [get_cells ${prefix}u_rx_fifo.memory*] -to [get_clocks noc_clk]
bound_crossing 1000 -from [get_cells ${prefix}u_tx_fifo.memory*] -to [get_cells ${prefix}u_tx_fifo.read_data*]

# Dequeue counts
# Gray-coded cumulative counts, bounded like the FIFO pointers.
bound_crossing 1000 -from [get_cells ${prefix}u_credit_sync.count_gray*] -to [get_cells ${prefix}u_credit_sync.u_sync_count.stage1*]

# Replay request
# The epoch is Gray-coded. The start sequence and restart flag are sampled
# without a synchronizer once the new epoch is through, and they stay stable
# for eight lane_clk cycles from the epoch change, so one noc_clk period is
# plenty for them to settle.
bound_crossing 1000 -from [get_cells ${prefix}u_rx_link.epoch*] -to [get_cells ${prefix}u_replay_sync.u_sync_epoch.stage1*]
bound_crossing 1000 -from [get_cells "${prefix}u_rx_link.replay_seq* ${prefix}u_rx_link.replay_restart*"] -to [get_cells "${prefix}u_replay_sync.replay_seq* ${prefix}u_replay_sync.replay_restart*"]

# NoC reset handshake and link status
# Single-bit levels through two-stage synchronizers.
bound_crossing 1000 -from [get_cells ${prefix}u_handshake.request*] -to [get_cells ${prefix}u_handshake.u_sync_request.stage1*]
bound_crossing 1000 -from [get_cells ${prefix}u_handshake.acknowledge*] -to [get_cells ${prefix}u_handshake.u_sync_acknowledge.stage1*]
bound_crossing 1000 -from [get_cells ${prefix}u_rx_link.link_up*] -to [get_cells ${prefix}u_handshake.u_sync_link_up.stage1*]

# Ring controls into the lane side
# CONTROL bits are levels that software changes rarely.
bound_crossing 2000 -from [get_cells ${prefix}u_registers.link_enable*] -to [get_cells ${prefix}u_lane_reset_control.u_sync_enable.stage1*]
bound_crossing 2000 -from [get_cells ${prefix}u_registers.rate*] -to [get_cells "${prefix}u_clock_switch.u_sync_a.stage1* ${prefix}u_clock_switch.u_sync_b.stage1* ${prefix}u_clock_switch.u_sync_lane.stage1*"]

# REPLAY_TIMER
# The value enters the lane domain with no synchronizer. It can change under
# a running link, on a software write or when a ring reset reloads it, and a
# value torn for one lane cycle can start one replay early or late or end the
# up timeout early and cost a retrain, which the interface accepts. The bound
# only keeps the wires short.
bound_crossing 2000 -from [get_cells ${prefix}u_registers.replay_timer*] -to [get_cells ${prefix}u_rx_link.*]

# Status and event counters into ring_clk
# The counters are Gray-coded, bounded by one lane_clk_a period. The status
# bits are levels, and port_rst among them comes from noc_clk.
bound_crossing 2000 -from [get_cells ${prefix}u_registers.event_gray*] -to [get_cells ${prefix}u_registers.u_sync_counters.stage1*]
bound_crossing 1000 -from [get_cells "${prefix}u_registers.lane_status* ${prefix}u_handshake.port_rst*"] -to [get_cells ${prefix}u_registers.u_sync_status.stage1*]

# Counter clear handshake
# Single-bit levels, the request from ring_clk and its answer from lane_clk.
bound_crossing 2000 -from [get_cells ${prefix}u_registers.clear_request*] -to [get_cells ${prefix}u_registers.u_sync_clear.stage1*]
bound_crossing 2000 -from [get_cells ${prefix}u_registers.clear_done*] -to [get_cells ${prefix}u_registers.u_sync_clear_done.stage1*]

# Clock switch enables
# Each branch waits through its own synchronizer until live_a or live_b shows
# the other branch closed, and the ring and lane sides watch the enables.
# Single-bit levels.
bound_crossing 2000 -from [get_cells ${prefix}u_clock_switch.live_b*] -to [get_cells ${prefix}u_clock_switch.u_sync_a.stage1*]
bound_crossing 2000 -from [get_cells ${prefix}u_clock_switch.live_a*] -to [get_cells ${prefix}u_clock_switch.u_sync_b.stage1*]
bound_crossing 2000 -from [get_cells ${prefix}u_clock_switch.enable_b*] -to [get_cells ${prefix}u_clock_switch.u_sync_lane.stage1*]
bound_crossing 2000 -from [get_cells "${prefix}u_clock_switch.enable_a* ${prefix}u_clock_switch.enable_b*"] -to [get_cells ${prefix}u_clock_switch.u_sync_status.stage1*]

# Source activity
# Bit 2 of each activity counter toggles every fourth source cycle, and
# ring_clk only looks for a change.
bound_crossing 2000 -from [get_cells "${prefix}u_clock_switch.activity_a\[* ${prefix}u_clock_switch.activity_b\[*"] -to [get_cells ${prefix}u_clock_switch.u_sync_activity.stage1*]

# Stopped-source release
# release_a and release_b set their branch's two release flops asynchronously,
# and ring_reset clears the activity counters asynchronously. The set and the
# clear are meant to act while the source may be stopped, so only their
# recovery against the source clock is bounded.
bound_crossing 2000 -from [get_cells ${prefix}u_clock_switch.release_a\$*] -to [get_cells "${prefix}u_clock_switch.release_a_stage1* ${prefix}u_clock_switch.release_a_stage2*"]
bound_crossing 2000 -from [get_cells ${prefix}u_clock_switch.release_b\$*] -to [get_cells "${prefix}u_clock_switch.release_b_stage1* ${prefix}u_clock_switch.release_b_stage2*"]
bound_crossing 2000 -from [get_cells ${prefix}u_ring_reset.stage3*] -to [get_cells "${prefix}u_clock_switch.activity_a\[* ${prefix}u_clock_switch.activity_b\[*"]

# Clock switch gates
# Each AND gate takes its release flop, launched by the same source clock, on
# the pin opposite the ICG output. The release flop only changes while the ICG
# holds its output low or the source has stopped, so the inferred gating check
# against the clock's high phase does not apply.
set_disable_inferred_clock_gating [get_cells "${prefix}u_clock_switch.u_open_a ${prefix}u_clock_switch.u_open_b"]
