# Functional interfaces of the partition, with lane_clocks set by the caller
# as pairs of clock and period
#
# The top's own paths across the boundary set these budgets.
# NoC side: the top closes two loops through its own gates in one noc_clk
# cycle (rx_valid, rx_count and rx_restart to rx_ready, tx_ready to
# tx_valid). The rx_* pins come from the RX FIFO's 4:1 read mux, whose select
# fans out to 459 bits, so we give the partition 450 ps from clock to those
# pins, and these outputs carry 1000 - 450 = 550 ps. rx_ready and tx_valid
# reach only pointer, valid and slot flops and get 300 ps from pin to
# register, so they carry 700 ps. The top keeps 250 ps for its gates and the
# wires to the partition's west edge. With 250 ps in the partition, tx_valid
# had no room for hold cells on its way to the write slot.
# The other head fields (rx_data, rx_vc, rx_last, rx_ack, rx_credit,
# rx_epoch) go straight into the top's RX registers and get 500 ps on each
# side. So do the inputs that the top drives from its own registers (the
# slot fields, tx_seq, tx_epoch, tx_count, deq_valid, deq_vc), whose top
# side takes about 260 ps. At 750 ps they bounded the partition's setup.
# The replay_* outputs are registered and fit 550 ps with room to spare.
# Lane side: the top's pins have 45% of the lane_clk period outside, and the
# top's port buffers and the 3 um strip to the east edge add about 100 ps at
# full rate. We round that up to 50% of the period in both modes.
# Ring: every ring pin is a register one hop from the next node's register,
# so the period is simply halved, as at the top.

set noc_inputs [get_ports {rx_ready tx_valid}]
set registered_inputs [get_ports {tx_count* tx_data* tx_vc* tx_last* tx_seq* tx_epoch* deq_valid deq_vc*}]
set noc_outputs [get_ports {port_rst link_up rx_valid rx_restart rx_count* replay_* tx_ready}]
set head_outputs [get_ports {rx_data* rx_vc* rx_last* rx_ack* rx_credit* rx_epoch*}]

# NoC side
set outside [at_mean_arrival noc_clk]
set_input_delay {*}$outside -max 700 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_input_delay {*}$outside -max 500 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 550 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs
set_output_delay {*}$outside -max 500 $head_outputs
set_output_delay {*}$outside -min 0 $head_outputs

# Lane side
set add {}
foreach {clock period} $lane_clocks {
  set budget [expr {0.5 * $period}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside {*}$add -max $budget [get_ports lane_rx_data*]
  set_input_delay {*}$outside -add_delay -min 0 [get_ports lane_rx_data*]
  set_output_delay {*}$outside {*}$add -max $budget [get_ports lane_tx_data*]
  set_output_delay {*}$outside -add_delay -min 0 [get_ports lane_tx_data*]
  set add -add_delay
}

# Ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 2500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

source [file join [file dirname [info script]] resets.tcl]
