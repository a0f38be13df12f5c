# Timing exceptions of the top

# Every crossing family keeps a setup bound without clock latency and drops
# its hold check.
proc bound_crossing {bound args} {
  set_max_delay $bound -ignore_clock_latency {*}$args
  set_false_path -hold {*}$args
}

# NoC status into ring_clk
# link_up, port_rst and the ingress overflow flags are levels that pass a
# two-stage synchronizer in the top's ring node.
bound_crossing 1000 -from [get_clocks noc_clk] -to [get_cells u_top_registers.u_status_sync.stage1*]

# Partition RX heads
# The RX FIFO inside each partition has no head register, so its entries,
# launched by the lane clocks, reach the top's noc_clk registers through the
# rx_* pins. These are the only paths from a lane clock to noc_clk at this
# level. The entries are read only after the write pointer has crossed, as
# the partition's own constraints describe. When the levels are timed flat,
# the partition's exceptions cover these paths instead.
if {!$flat} {
  foreach port $ports {
    bound_crossing 1000 -from [get_clocks "p${port}_lane_clk_a p${port}_lane_clk_b"] -to [get_clocks noc_clk]
  }
}
