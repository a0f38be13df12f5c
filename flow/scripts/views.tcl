# Timing view of the routed level at one corner

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corner $::env(VIEW_CORNER)
read_corner_views [list $corner]
read_db $result_dir/17_final.odb
read_spef $result_dir/final/$::env(DESIGN_NAME).spef
read_built_constraints $::env(VIEWS_SDC)

set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $result_dir/views/${design}_$corner.lib
