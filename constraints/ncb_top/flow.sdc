# ncb_top for placement, clock tree and repair, with every clock live and the
# test controls free

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set ports {0 1 2 3}
set flat 0

# noc_clk
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 10 [get_clocks noc_clk]

# Lane clocks of each port
foreach port $ports {
  create_clock -name p${port}_lane_clk_a -period 2000 [get_ports p${port}_lane_clk_a]
  set_clock_uncertainty -setup 60 [get_clocks p${port}_lane_clk_a]
  set_clock_uncertainty -hold 10 [get_clocks p${port}_lane_clk_a]

  create_clock -name p${port}_lane_clk_b -period 4000 [get_ports p${port}_lane_clk_b]
  set_clock_uncertainty -setup 120 [get_clocks p${port}_lane_clk_b]
  set_clock_uncertainty -hold 10 [get_clocks p${port}_lane_clk_b]

  # Both lane clocks reach the same lane registers inside the hardened
  # partition, but its switch passes only one of them.
  set_clock_groups -physically_exclusive -group [get_clocks p${port}_lane_clk_a] -group [get_clocks p${port}_lane_clk_b]
}

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test muxes
# With test_mode free, scan_clk and the functional clocks reach the same
# registers, but each test mux passes only one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {noc_clk p*_lane_clk_a p*_lane_clk_b ring_clk}]
# test_mode changes only while the tester holds every clock, so the select
# of a root mux is no clock gate. Left in, the inferred check asks for hold
# on test_mode against the mux's own scan_clk leg.
set_disable_inferred_clock_gating [get_cells {u_noc_clock_mux.u_mux u_ring_clock_mux.u_mux}]

source $here/margins.tcl
# The timing views leave the input drivers out, which would otherwise count
# into every arc of the view.
if {![info exists for_views] || !$for_views} {
  source $here/drivers.tcl
}

# Interfaces
set lane_clock _lane_clk_a
set lane_clocks {}
foreach port $ports {
  lappend lane_clocks $port p${port}_lane_clk_a 2000 $port p${port}_lane_clk_b 4000
}
source $here/ports.tcl

# Scan ports and test controls
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

source $here/exceptions.tcl

source $here/lane_hold.tcl
