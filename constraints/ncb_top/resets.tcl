# Reset inputs of the functional modes, with ports and lane_clock set by the caller

# Each reset is asynchronous at its pin and enters only the first stages of
# three-stage synchronizers, the top's own and those inside the partitions.
# It is given a zero input delay on that domain's clock, so that the timer
# starts a path at the pin, and the path is then bounded by one period of that
# clock at full rate instead of a port budget, with no hold check.

# The partition's reset pin, or the first synchronizer stage behind it when
# the levels are timed flat
proc partition_reset_end {port pin first_stage} {
  global flat
  if {$flat} {
    return [get_cells u_port$port/$first_stage]
  }
  return [get_pins u_port$port/$pin]
}

set reset_ends [get_cells u_noc_reset_sync.stage1*]
foreach port $ports {
  lappend reset_ends {*}[partition_reset_end $port noc_rst_n u_noc_reset.stage1*]
}
set_input_delay 0 -clock noc_clk [get_ports noc_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports noc_rst_n] -to $reset_ends -comment "asynchronous reset into its synchronizers"
set_false_path -hold -from [get_ports noc_rst_n] -to $reset_ends -comment "asynchronous reset into its synchronizers"

set reset_ends [get_cells u_ring_reset_sync.stage1*]
foreach port $ports {
  lappend reset_ends {*}[partition_reset_end $port ring_rst_n u_ring_reset.stage1*]
}
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $reset_ends -comment "asynchronous reset into its synchronizers"
set_false_path -hold -from [get_ports ring_rst_n] -to $reset_ends -comment "asynchronous reset into its synchronizers"

foreach port $ports {
  set reset_ends [partition_reset_end $port lane_rst_n u_lane_reset.stage1*]
  set_input_delay 0 -clock p${port}$lane_clock [get_ports p${port}_lane_rst_n]
  set_max_delay 2000 -ignore_clock_latency -from [get_ports p${port}_lane_rst_n] -to $reset_ends -comment "asynchronous reset into its synchronizer"
  set_false_path -hold -from [get_ports p${port}_lane_rst_n] -to $reset_ends -comment "asynchronous reset into its synchronizer"
}
