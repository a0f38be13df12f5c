# ncb_top in a functional mode, sourced by full.sdc and half.sdc with rate set
# The partitions are normally hardened blocks here. When the levels are timed
# flat, the switch inside each partition is visible and its output gets the
# generated lane clock and the partition's own exceptions.

set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

set ports {0 1 2 3}
set flat [llength [get_pins -quiet u_port0/u_clock_switch.u_merge/Y]]
if {$rate eq "full"} {
  set live a
  set idle b
  set lane_period 2000
} else {
  set live b
  set idle a
  set lane_period 4000
}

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

  if {$flat} {
    # The switch output carries the live branch to the partition's lane registers.
    create_generated_clock -name p${port}_lane_clk -combinational -source [get_ports p${port}_lane_clk_$live] -master_clock p${port}_lane_clk_$live [get_pins u_port${port}/u_clock_switch.u_merge/Y]
    set_clock_uncertainty -setup [expr {0.03 * $lane_period}] [get_clocks p${port}_lane_clk]
    set_clock_uncertainty -hold 10 [get_clocks p${port}_lane_clk]
  }
}

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test controls
# test_mode 0 selects the functional clocks at the root muxes and in every partition.
set_case_analysis 0 [get_ports test_mode]
# scan_en 0 keeps every scan flop and ICG test pin in functional use.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside test.
set_case_analysis 0 [get_ports scan_clk]

if {$flat} {
  foreach port $ports {
    # The idle branch's ICG enable is held at 0 to stop its clock at the merge.
    # The live enable stays free, because an ICG whose enable is held at 1
    # passes no edge in the timer.
    set_case_analysis 0 [get_pins u_port${port}/u_clock_switch.u_gate_$idle.u_icg/ENA]
  }
}

source $here/margins.tcl
source $here/drivers.tcl

# Interfaces
if {$flat} {
  set lane_clock _lane_clk
} else {
  set lane_clock _lane_clk_$live
}
set lane_clocks {}
foreach port $ports {
  lappend lane_clocks $port p${port}$lane_clock $lane_period
}
source $here/ports.tcl

# Scan ports
# Outside shift the chains still run from scan_in to scan_out through the
# capture clocks, so each chain's ports are timed on its own domain: chains 0
# to 10 on noc_clk, 11 on ring_clk, and for port N chains 12+8N to 16+8N on
# its lane clock, 17+8N and 18+8N on noc_clk and 19+8N on ring_clk.
set chain_clocks {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend chain_clocks $chain noc_clk 1000
}
lappend chain_clocks 11 ring_clk 5000
foreach {port clock period} $lane_clocks {
  set first [expr {12 + 8 * $port}]
  for {set chain $first} {$chain < $first + 5} {incr chain} {
    lappend chain_clocks $chain $clock $period
  }
  lappend chain_clocks [expr {$first + 5}] noc_clk 1000 [expr {$first + 6}] noc_clk 1000 [expr {$first + 7}] ring_clk 5000
}
foreach {chain clock period} $chain_clocks {
  set budget [expr {0.4 * $period}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Outside shift no function reads scan_in or drives scan_out: the RTL ties
# scan_out low and the equivalence check compares every other output with the
# scan enable held at 0. The partition chains cross the whole 610 um die from
# the north edge to the south edge, which only the shift mode's 10 ns period
# covers, so these paths are timed in shift mode alone. Each scan input is
# released only toward its own chain's clock.
foreach {chain clock period} $chain_clocks {
  set_false_path -from [get_ports "scan_in\[$chain\]"] -to [get_clocks $clock]
}
set_false_path -to [get_ports scan_out*]

source $here/exceptions.tcl

# Lane clocks behind each partition's switch
# Seen from the top, both lane clocks of a port reach the same lane registers
# inside the hardened partition, although its switch passes only one of them.
# A clock group would leave the lane pins with no bound at all, so the paths
# between the two are bounded by the mode's lane period instead.
if {!$flat} {
  foreach port $ports {
    bound_crossing $lane_period -from [get_clocks p${port}_lane_clk_a] -to [get_clocks p${port}_lane_clk_b]
    bound_crossing $lane_period -from [get_clocks p${port}_lane_clk_b] -to [get_clocks p${port}_lane_clk_a]
  }
}

# Lane chain inputs against the idle lane clock
# A lane chain's scan input also meets the partition's arcs against the idle
# lane clock. Like every crossing this keeps a bound, here the scan_clk
# period at which the chains shift, since the input crosses the whole die and
# is used only in shift.
if {!$flat} {
  foreach port $ports {
    set first [expr {12 + 8 * $port}]
    set lane_inputs {}
    for {set chain $first} {$chain < $first + 5} {incr chain} {
      lappend lane_inputs "scan_in\[$chain\]"
    }
    bound_crossing 10000 -from [get_ports $lane_inputs] -to [get_clocks p${port}_lane_clk_$idle]
  }
}

if {$flat} {
  foreach port $ports {
    set prefix u_port$port/
    source [file join $here .. ncb_port exceptions.tcl]
  }
}
