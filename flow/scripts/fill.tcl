# Filler cells

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
load_built_checkpoint 15_antenna {slow}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_checkpoint 16_fill
