# Repair and detailed placement

source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 6_scan_stitch

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The stitch adds the scan enable's fan-out and long scan wires, which the
# design repair buffers before the cells are legalized.
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 7_detail_place
write_def $result_dir/7_detail_place.def
