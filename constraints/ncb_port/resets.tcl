# Reset inputs of the functional modes, with lane_clocks set by the caller

# Each reset is asynchronous at its pin and enters only the first stage of its
# own three-stage synchronizer. It is given a zero input delay on that
# synchronizer's clock, so that the timer starts a path at the pin, and the
# path is then bounded by one period of that clock at full rate instead of a
# port budget, with no hold check.
set lane_reset_clock [lindex $lane_clocks 0]
foreach {port clock bound first_stage} [list \
    noc_rst_n noc_clk 1000 u_noc_reset.stage1* \
    lane_rst_n $lane_reset_clock 2000 u_lane_reset.stage1* \
    ring_rst_n ring_clk 5000 u_ring_reset.stage1*] {
  set_input_delay 0 -clock $clock [get_ports $port]
  set_max_delay $bound -ignore_clock_latency -from [get_ports $port] -to [get_cells $first_stage] -comment "asynchronous reset into its synchronizer"
  set_false_path -hold -from [get_ports $port] -to [get_cells $first_stage] -comment "asynchronous reset into its synchronizer"
}
