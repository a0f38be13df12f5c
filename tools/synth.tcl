# Synthesis of one level at the slow corner, run as: gatesyn tools/synth.tcl

set design $::env(DESIGN_NAME)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# design rules
# Registers must keep their polarity and their source names, because the scan
# swap, the equivalence check and the sign-off RTL check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set rtl_options [list -top $design]
foreach param $::env(RTL_PARAMETERS) {
  lappend rtl_options -parameter $param
}
foreach module $::env(RTL_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach dir $::env(RTL_INCLUDE_DIRS) {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

set sdc_options {}
foreach dir $::env(SDC_HELPER_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

synthesize -stages $result_dir/synth_stages

report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_estimate > $report_dir/synth_estimate.rpt
report_checks -path_count 5 > $report_dir/synth_checks.rpt
report_self_check > $report_dir/synth_self_check.rpt

write_netlist $result_dir/1_synth.v
