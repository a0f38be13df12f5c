# Interfaces of the top, with lane_clocks set by the caller as triples of
# port, clock and period

# NoC
set noc_inputs [get_ports {p*_noc_in_valid p*_noc_in_data* p*_noc_in_vc* p*_noc_in_last p*_noc_out_credit*}]
set noc_outputs [get_ports {p*_noc_in_credit* p*_noc_out_valid p*_noc_out_data* p*_noc_out_vc* p*_noc_out_last}]
set outside [at_mean_arrival noc_clk]
set_input_delay {*}$outside -max 400 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max 400 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# Lanes
foreach {port clock period} $lane_clocks {
  set budget [expr {0.45 * $period}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -add_delay -max $budget [get_ports p${port}_lane_rx_data*]
  set_input_delay {*}$outside -add_delay -min 0 [get_ports p${port}_lane_rx_data*]
  set_output_delay {*}$outside -add_delay -max $budget [get_ports p${port}_lane_tx_data*]
  set_output_delay {*}$outside -add_delay -min 0 [get_ports p${port}_lane_tx_data*]
}

# Ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 2500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 2500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

source [file join [file dirname [info script]] resets.tcl]
