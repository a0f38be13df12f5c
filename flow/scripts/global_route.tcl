# Global route and repair on the routes

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow fast}
load_built_checkpoint 9_tree_repair $corners

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)

# Overflow stops the stage here.
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slack $report_dir/route_before_repair.rpt $corners

global_route -start_incremental
if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_corner_slack $report_dir/global_route.rpt $corners
report_wire_length -summary -global_route > $report_dir/global_route_wires.rpt
save_checkpoint 10_global_route
