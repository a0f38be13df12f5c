# Lane input hold, left to the flat timing by the flow's repairs
# The lane registers sit inside the partitions, about 300 ps behind the clock
# pins at SS, and port budgets count from the mean arrival at the registers.
# At this level the lane clocks reach no register of the top's, so the budgets
# count from the port, and the partitions' views ask for most of that
# insertion as hold at each of the 1,024 lane inputs and the lane resets. In shift the same holds
# against the partitions' scan_clk pins, on D pins that shift does not take.
# The flow SDC and the repair in each sign-off mode leave this hold to the
# flat timing across the levels, which sees the lane registers, instead of
# padding the inputs in the 3 um edge space. The sign-off modes keep the
# check.
set_false_path -hold -from [get_ports {p*_lane_rx_data* p*_lane_rst_n}]

# The lane outputs run straight across the same edge space, which has no
# room for hold buffers either, and hold buffers that the repair placed west
# of the partitions sent 1,024 nets across them. Their hold in shift rests on
# the scan_clk trunk, which the clock tree stage balances against the top's
# registers. The sign-off modes keep the check.
set_false_path -hold -to [get_ports p*_lane_tx_data*]
