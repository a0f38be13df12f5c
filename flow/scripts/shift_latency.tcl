# Clock latency inside the routed level in shift, by clock pin, at one corner

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clock_roots.tcl
set corner $::env(VIEW_CORNER)
read_corner_views [list $corner]
read_db $result_dir/17_final.odb
read_spef $result_dir/final/$::env(DESIGN_NAME).spef
read_built_constraints [file join [file dirname $::env(SDC_FILE)] shift.sdc]

# In shift the level above drives scan_clk into all three clock pins. The
# registers behind each pin are found by their clock roots, and the latency
# of each is the midpoint of its early and late arrival, as the port budgets
# take it. The top's clock ECO reads these means to line up the registers
# behind the three pins, which the pins alone do not show.
set pins {noc_clk ring_clk scan_clk}
set head "(scan_clk ^) r "
set sums [dict create]
set counts [dict create]
foreach pin $pins {
  dict set sums $pin 0.0
  dict set counts $pin 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    continue
  }
  # The lane registers reach scan_clk through the test muxes and the clock
  # switch, whose release flops add other roots, so scan_clk wins.
  set roots [net_roots [$clock_term getNet]]
  set found ""
  foreach pin {scan_clk noc_clk ring_clk} {
    if {$pin in $roots} {
      set found $pin
      break
    }
  }
  if {$found eq ""} {
    continue
  }
  set name "[$inst getName]/CLK"
  with_output_to_variable text [list report_arrival -digits 3 [get_pins [string map {[ \\[ ] \\]} $name]]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    continue
  }
  dict set sums $found [expr {[dict get $sums $found] + ($early + $late) / 2.0}]
  dict incr counts $found
}

file mkdir $result_dir/views
set report [open $result_dir/views/$::env(DESIGN_NAME)_shift_latency_$corner.txt w]
puts $report "# pin registers mean_latency_ps, shift mode, corner $corner"
foreach pin $pins {
  set count [dict get $counts $pin]
  if {$count == 0} {
    error "no register behind $pin"
  }
  puts $report [format "%s %d %.1f" $pin $count [expr {[dict get $sums $pin] / $count}]]
}
close $report
