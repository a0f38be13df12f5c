# ncb_port with every clock live and the test controls free, for the flow
# and, with for_views set, for the timing views

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

if {![info exists for_views]} {
  set for_views 0
}

# noc_clk
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 10 [get_clocks noc_clk]

# Lane clocks
create_clock -name lane_clk_a -period 2000 [get_ports lane_clk_a]
set_clock_uncertainty -setup 60 [get_clocks lane_clk_a]
set_clock_uncertainty -hold 10 [get_clocks lane_clk_a]

create_clock -name lane_clk_b -period 4000 [get_ports lane_clk_b]
set_clock_uncertainty -setup 120 [get_clocks lane_clk_b]
set_clock_uncertainty -hold 10 [get_clocks lane_clk_b]

if {$for_views} {
  # The view writer builds arcs only against clocks on ports, so both masters
  # run through the switch to the lane registers. The top then times its lane
  # ports against whichever of the two its mode uses. Behind the switch the
  # two never clock a register together.
  set_clock_groups -physically_exclusive -group [get_clocks lane_clk_a] -group [get_clocks lane_clk_b]
  set lane_clocks {lane_clk_a 2000 lane_clk_b 4000}
} else {
  # Both rates are timed in one pass, each on its own branch of the switch.
  # The generated clocks sit on the two AND gates rather than on the merge,
  # because two generated clocks on one pin stop the tree builder.
  create_generated_clock -name lane_clk_full -combinational -source [get_ports lane_clk_a] -master_clock lane_clk_a [get_pins u_clock_switch.u_open_a/Y]
  set_clock_uncertainty -setup 60 [get_clocks lane_clk_full]
  set_clock_uncertainty -hold 10 [get_clocks lane_clk_full]

  create_generated_clock -name lane_clk_half -combinational -source [get_ports lane_clk_b] -master_clock lane_clk_b [get_pins u_clock_switch.u_open_b/Y]
  set_clock_uncertainty -setup 120 [get_clocks lane_clk_half]
  set_clock_uncertainty -hold 10 [get_clocks lane_clk_half]

  # Only one branch is open at a time, so the two rates never meet at a lane register.
  set_clock_groups -physically_exclusive -group [get_clocks lane_clk_full] -group [get_clocks lane_clk_half]
  set lane_clocks {lane_clk_full 2000 lane_clk_half 4000}
}

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan_clk
# In shift the top's root muxes put scan_clk on the noc_clk and ring_clk pins,
# so the flow adds it there beside the functional clocks. The views keep it on
# its own pin, since an arc belongs to a pin and not to a clock.
if {$for_views} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} else {
  create_clock -name scan_clk -period 10000 -add [get_ports {scan_clk noc_clk ring_clk}]
}
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test muxes
# With test_mode free, scan_clk and the functional clocks reach the same
# registers, but each test mux passes only one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks -quiet {noc_clk lane_clk_a lane_clk_b lane_clk_full lane_clk_half ring_clk}]

source $here/margins.tcl

# Interfaces
source $here/ports.tcl

# Scan ports and test controls
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

source $here/exceptions.tcl
