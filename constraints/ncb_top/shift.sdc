# ncb_top in scan shift: scan_clk alone drives every register

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

# scan_clk
# It reaches the top's registers and the partitions' noc_clk and ring_clk
# pins through the root muxes, and the partitions' scan_clk pins directly.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test controls
# test_mode 1 puts scan_clk on the root muxes and on both branches of every
# partition's clock switch.
set_case_analysis 1 [get_ports test_mode]
# scan_en 1 selects the scan inputs and opens every ICG.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks reach only the unselected legs of the test muxes, so
# they are held low to leave no input untimed.
set_case_analysis 0 [get_ports {noc_clk ring_clk p*_lane_clk_a p*_lane_clk_b}]

source $here/margins.tcl
source $here/drivers.tcl

# Ports
# Every data port, the resets too, is timed on scan_clk with 40% of its
# period outside, because the tester drives them all from that clock.
set data_inputs [get_ports {noc_rst_n ring_rst_n p*_lane_rst_n p*_noc_in_valid p*_noc_in_data* p*_noc_in_vc* p*_noc_in_last p*_noc_out_credit* p*_lane_rx_data* ring_in_valid ring_in_data* scan_in*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
