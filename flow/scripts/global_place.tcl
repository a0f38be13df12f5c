# Global placement

source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 4_pdn

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_checkpoint 5_global_place
