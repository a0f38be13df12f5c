# Timing of one mode on the extracted final layout, at every corner

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow typical fast}
read_corner_views $corners
read_db $result_dir/17_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $result_dir/final/$::env(DESIGN_NAME).spef
read_built_constraints $::env(TIMING_SDC)

set mode $::env(TIMING_MODE)
report_corner_slack $report_dir/final_timing_$mode.rpt $corners

# Clock arrival at the registers of each clock: the mean of the midpoints
# between early and late arrival, and the register farthest from it. A spread
# under 5% of the period keeps every port register near the mean.
proc register_arrivals {clock corner} {
  set head "([get_name $clock] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

set report [open $report_dir/final_clocks_$mode.rpt w]
puts $report [format "%-8s %-16s %9s %9s %9s %9s %9s %9s" corner clock registers mean min max farthest limit]
foreach corner $corners {
  foreach clock [all_clocks] {
    set arrivals [register_arrivals $clock $corner]
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
    puts $report [format "%-8s %-16s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner [get_name $clock] \
      [llength $arrivals] $mean $low $high [expr {max($high - $mean, $mean - $low)}] $limit]
  }
}
close $report

report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock > $report_dir/final_paths_$mode.rpt
report_checks -corner fast -path_delay min -group_path_count 3 >> $report_dir/final_paths_$mode.rpt
