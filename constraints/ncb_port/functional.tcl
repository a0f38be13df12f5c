# ncb_port in a functional mode, sourced by full.sdc and half.sdc with rate set

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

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

if {$rate eq "full"} {
  set live a
  set idle b
  set lane_period 2000
} else {
  set live b
  set idle a
  set lane_period 4000
}

# The switch output carries the live branch, so the lane registers get one
# clock whose latency runs from the lane_clk port through test mux, ICG and gates.
create_generated_clock -name lane_clk -combinational -source [get_ports lane_clk_$live] -master_clock lane_clk_$live [get_pins u_clock_switch.u_merge/Y]
set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks lane_clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# test_mode 0 selects the functional clocks at both test muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 keeps every scan flop and ICG test pin in functional use.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside test.
set_case_analysis 0 [get_ports scan_clk]

# Idle branch
# The idle branch's ICG enable is held at 0 to stop its clock at the merge.
# The live enable stays free, because an ICG whose enable is held at 1 passes
# no edge in the timer and its registers would go untimed.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_$idle.u_icg/ENA]

source $here/margins.tcl
source $here/drivers.tcl

# Interfaces
set lane_clocks [list lane_clk $lane_period]
source $here/ports.tcl

# Scan ports
# Outside shift the chains still run from scan_in to scan_out through the
# capture clocks, so each chain's ports are timed on its own domain.
set chain_clocks [list 0 lane_clk $lane_period 1 lane_clk $lane_period 2 lane_clk $lane_period \
  3 lane_clk $lane_period 4 lane_clk $lane_period 5 noc_clk 1000 6 noc_clk 1000 7 ring_clk 5000]
foreach {chain clock period} $chain_clocks {
  set budget [expr {0.4 * $period}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

source $here/exceptions.tcl
