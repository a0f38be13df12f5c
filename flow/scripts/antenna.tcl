# Antenna check of the routed design

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
load_built_checkpoint 14_eco {slow fast}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# The ASAP7 technology LEF has no antenna rules and the platform no diode
# cell, so a violation here can only be cured by jumpers in the router.
set violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$violations > 0} {
  cure_antennas_by_routing $report_dir/route_drc.rpt
  set violations [check_antennas -report_file $report_dir/antenna.rpt]
}
if {$violations > 0} {
  error "$violations antenna violations left, see $report_dir/antenna.rpt"
}

save_checkpoint 15_antenna
