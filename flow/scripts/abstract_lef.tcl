# Abstract of the routed level

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $result_dir/17_final.odb

write_abstract_lef -bloat_occupied_layers $result_dir/views/$::env(DESIGN_NAME).lef
