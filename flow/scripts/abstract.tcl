# Abstract of the placed partition for the top

source $::env(FLOW_DIR)/scripts/load.tcl
read_timing_views
read_db $result_dir/7_detail_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design $::env(DESIGN_NAME)
write_abstract_lef -bloat_occupied_layers $result_dir/abstract/$design.lef
write_timing_model -library_name ${design}_slow $result_dir/abstract/${design}_slow.lib
