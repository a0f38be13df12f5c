# Detailed route

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow fast}
load_built_checkpoint 11_mode_repair $corners

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set violations [count_route_violations $report_dir/route_drc.rpt]
save_checkpoint 12_detail_route
if {$violations > 0} {
  error "$violations routing violations left, see $report_dir/route_drc.rpt"
}
