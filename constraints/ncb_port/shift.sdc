# ncb_port in scan shift: scan_clk alone drives every register

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

# scan_clk
# In shift the top's root muxes put scan_clk on the noc_clk and ring_clk pins
# as well, so the one clock is defined on all three.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk noc_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# test_mode 1 puts scan_clk on both test muxes and opens both AND gates of the
# clock switch, so scan_clk reaches the lane registers through both branches.
set_case_analysis 1 [get_ports test_mode]
# scan_en 1 selects the scan inputs and opens every ICG.
set_case_analysis 1 [get_ports scan_en]
# The lane clocks reach only the unselected legs of the test muxes, so they
# are held low to leave no input untimed.
set_case_analysis 0 [get_ports {lane_clk_a lane_clk_b}]

source $here/margins.tcl
source $here/drivers.tcl

# Ports
# Every data port, the resets too, is timed on scan_clk with 40% of its
# period outside, because the tester drives them all from that clock.
set data_inputs [get_ports {noc_rst_n lane_rst_n ring_rst_n lane_rx_data* ring_in_valid ring_in_data* scan_in* rx_ready tx_valid tx_count* tx_data* tx_vc* tx_last* tx_seq* tx_epoch* deq_valid deq_vc*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Clock switch gates
# In shift both AND gates see scan_clk on the gated leg and a release flop,
# clocked by scan_clk too, on the other. The release only moves while the
# source is held or stopped, which scan shift never does, so the inferred
# gating check does not apply.
set_disable_inferred_clock_gating [get_cells {u_clock_switch.u_open_a u_clock_switch.u_open_b}]
