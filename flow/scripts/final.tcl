# Final database, DEF and routed netlist

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow typical fast}
load_built_checkpoint 16_fill $corners

set design $::env(DESIGN_NAME)
set final_dir $result_dir/final

# Written ahead of extraction, which drops the router's patches.
save_checkpoint 17_final
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

check_placement -verbose
if {[count_wiring_faults] > 0} {
  error "the routed wiring has faults"
}
set violations [count_route_violations $report_dir/final_drc.rpt]
if {$violations > 0} {
  error "$violations routing violations in the final database"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$design.spef

report_corner_slack $report_dir/final_flow_timing.rpt $corners
report_design_area > $report_dir/final_area.rpt
report_wire_length -summary -detailed_route > $report_dir/final_wires.rpt
