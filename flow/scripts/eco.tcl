# Timing ECO in one sign-off mode, on the routed and extracted layout

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow fast}
set mode $::env(TIMING_MODE)
read_corner_views $corners
read_db $result_dir/14_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# The mode's constraints are read once the wires are extracted, so that the
# port delays refer to the extracted mean arrival.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
read_built_constraints $::env(TIMING_SDC)
foreach exceptions $::env(REPAIR_EXCEPTIONS) {
  source $exceptions
}

report_corner_slack $report_dir/eco_before_$mode.rpt $corners
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
foreach entry $::env(ECO_MARGINS) {
  lassign [split $entry :] entry_mode entry_setup entry_hold
  if {$entry_mode eq $mode} {
    set setup_margin $entry_setup
    set hold_margin $entry_hold
  }
}
# Slew, capacitance and wire length are repaired only in the modes that time
# the functional paths. A buffer put in for them in shift, where only scan_clk
# is timed, can land far from its net and cost a NoC path hundreds of ps.
set limits [expr {$mode in $::env(ECO_LIMIT_MODES)}]
repair_extracted $setup_margin $hold_margin $rules $limits
report_corner_slack $report_dir/eco_$mode.rpt $corners

set violations [count_route_violations $report_dir/eco_drc_$mode.rpt]
save_checkpoint 14_eco
if {$violations > 0} {
  error "$violations routing violations left after the $mode ECO, see $report_dir/eco_drc_$mode.rpt"
}
