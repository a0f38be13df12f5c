# Repair on extracted wires after detailed routing

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow fast}
load_built_checkpoint 12_detail_route $corners

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_corner_slack $report_dir/route_before_repair_extracted.rpt $corners

repair_extracted $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules

set violations [count_route_violations $report_dir/route_drc.rpt]
report_corner_slack $report_dir/route_repair.rpt $corners
save_checkpoint 13_route_repair
if {$violations > 0} {
  error "$violations routing violations left after the repair, see $report_dir/route_drc.rpt"
}
