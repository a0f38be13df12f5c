# Repair after the clock tree, at the slow and fast corners

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow fast}
load_built_checkpoint 8_clock_tree $corners

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
estimate_parasitics -placement

report_corner_slack $report_dir/tree_before_repair.rpt $corners

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

report_corner_slack $report_dir/tree_repair.rpt $corners
report_clock_skew > $report_dir/tree_repair_skew.rpt
save_checkpoint 9_tree_repair
