# Timing of the placed design at the slow corner, one mode a run

source $::env(FLOW_DIR)/scripts/load.tcl
read_timing_views
read_db $result_dir/7_detail_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst {clock delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set mode $::env(TIMING_MODE)
set report [open $report_dir/timing_$mode.rpt w]
puts $report [format "%-8s %-16s %10s %10s" mode clock setup hold]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  puts $report [format "%-8s %-16s %10s %10s" $mode $clock [worst $clock max] [worst $clock min]]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock > $report_dir/timing_${mode}_paths.rpt
report_checks -path_delay min -group_path_count 3 >> $report_dir/timing_${mode}_paths.rpt
