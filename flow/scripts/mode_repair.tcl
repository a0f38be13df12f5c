# Repair in one sign-off mode, on the global routes

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow fast}
read_corner_views $corners
read_db $result_dir/11_mode_repair.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
read_built_constraints $::env(TIMING_SDC)
foreach exceptions $::env(REPAIR_EXCEPTIONS) {
  source $exceptions
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
estimate_parasitics -global_routing

set mode $::env(TIMING_MODE)
report_corner_slack $report_dir/mode_before_repair_$mode.rpt $corners

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_$mode.rpt

estimate_parasitics -global_routing
report_corner_slack $report_dir/mode_repair_$mode.rpt $corners
save_checkpoint 11_mode_repair
