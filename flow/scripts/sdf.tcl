# SDF of the routed level at one corner, for the annotated netlist runs

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corner $::env(SDF_CORNER)
read_corner_views [list $corner]
read_db $result_dir/17_final.odb
read_spef $result_dir/final/$::env(DESIGN_NAME).spef

# The flow SDC gives the input drivers. The clock-data arcs of the switch stay
# enabled here, unlike in timing, because the release reaches lane_clk through
# them and the simulation needs their delays.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The timer leaves out the arcs from asynchronous set and clear, and the SDF
# would then hold zero for the release's path to the AND gates.
set sta_preset_clear_arcs_enabled 1

write_sdf -corner $corner -digits 4 $::env(SDF_FILE)
