# Global placement

source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 4_pdn

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing weights the nets, but the netlist is left alone. At the top the
# placer had committed 16,543 buffers for slew and length at high overflow,
# on wires that later moved, and 13,934 of them stayed to the end. The
# repair before detailed placement buffers the settled placement instead.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

save_checkpoint 5_global_place
