# Commands and options of the layout tool that OpenROAD lacks, behind plain
# procedures that the flow scripts call

# Options that bound the skew of every tree, the reserve for routing included
proc tree_skew_options {skew} {
  return [list -max_skew $skew]
}

# Keeps the port buffers through every later repair, which would otherwise
# take out those that gain no time.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Router markers left on the routed design, counted from the report that the
# check writes, since the check itself returns no count
proc count_route_violations {report} {
  file delete -force $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "the router check wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Opens, dead ends and loops of the routed wires, by metal alone
proc count_wiring_faults {} {
  return [check_wiring]
}

# Antenna cure by metal jumpers in the router, for a platform without a diode
proc cure_antennas_by_routing {report} {
  detailed_route -bridge_antennas -output_drc $report
}

# Setup and hold repair on extracted wires, with rerouting and extraction
# after each round. Without limits, slew, capacitance and wire length are
# left to a later repair.
proc repair_extracted {setup_margin hold_margin rules {limits 1}} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]]
  if {!$limits} {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options
}
