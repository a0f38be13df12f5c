# Flat timing of ncb_top with its partitions, one mode at one corner

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set partitions $::env(FLAT_PARTITIONS)
set top_spef $::env(FLAT_TOP_SPEF)

set passes {}
set failures {}
set incomplete {}
set stopped 0
set start [clock seconds]

# The report is written as the run goes, so that a run that stops early
# still shows how far it came.
set report [open $report_file w]
fconfigure $report -buffering line
puts $report "Flat timing of ncb_top, mode $mode, corner $corner"
puts $report ""

proc note {text} {
  puts $::report $text
}

proc fail {what} {
  lappend ::failures $what
}

proc judge {ok what} {
  if {$ok} {
    lappend ::passes $what
  } else {
    lappend ::failures $what
  }
}

proc finish {} {
  set verdict PASS
  if {$::stopped} {
    set verdict ERROR
  } elseif {[llength $::failures]} {
    set verdict FAIL
  } elseif {[llength $::incomplete]} {
    set verdict INCOMPLETE
  }
  puts $::report ""
  foreach item $::passes {
    puts $::report "pass        $item"
  }
  foreach item $::failures {
    puts $::report "FAIL        $item"
  }
  foreach item $::incomplete {
    puts $::report "NOT CHECKED $item"
  }
  puts $::report "run time [expr {[clock seconds] - $::start}] s"
  puts $::report "verdict $::mode $::corner $verdict"
  close $::report
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stop {why} {
  set ::stopped 1
  fail "check could not run: $why"
  finish
}

# Inputs
note "top netlist        $::env(FLAT_TOP_NETLIST)"
note "top parasitics     [expr {$top_spef eq "" ? "none" : $top_spef}]"
note "partition netlist  $::env(FLAT_PORT_NETLIST)"
note "partition SPEF     $::env(FLAT_PORT_SPEF), read under $partitions"
note "constraints        $::env(FLAT_SDC)"
note "cell libraries     [llength $::env(FLAT_LIB_FILES)] files, [file tail [lindex $::env(FLAT_LIB_FILES) 0]] first"
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_NETLIST) $::env(FLAT_PORT_SPEF) $::env(FLAT_SDC)]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach name {FLAT_LEF_FILES FLAT_LIB_FILES FLAT_MACRO_LIB_FILES} {
  if {[llength $::env($name)] == 0} {
    stop "$name is empty"
  }
  lappend inputs {*}$::env($name)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
if {$top_spef eq ""} {
  lappend incomplete "the top's wires: no SPEF read, so top nets have pin loads only"
}

# Views
# The LEF is read only so that fill, decap and tap cells link. Timing comes
# from Liberty alone.
foreach lef $::env(FLAT_LEF_FILES) {
  read_lef $lef
}
define_corners $corner
foreach lib [concat $::env(FLAT_LIB_FILES) $::env(FLAT_MACRO_LIB_FILES)] {
  read_liberty -corner $corner $lib
}

# Netlists of both levels
# The partition must link as a module. The hierarchy is kept, since
# read_spef -path needs the partition instances.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
if {[catch {link_design -hier ncb_top} result]} {
  stop "link_design ncb_top failed: $result"
}

# Fill, decap and tap cells have no timing view and no signal pin. Any other
# cell without a view would cut the paths through it.
set kinds {}
foreach cell [get_cells -quiet -hier -filter is_hierarchical==0 *] {
  dict lappend kinds [get_property $cell ref_name] $cell
}
set untimed {}
dict for {kind cells} $kinds {
  set view [get_property [lindex $cells 0] liberty_cell]
  if {($view eq "" || $view eq "NULL") && [llength [get_pins -quiet -of_objects [lindex $cells 0]]]} {
    lappend untimed "$kind ([llength $cells])"
  }
}
if {[llength $untimed]} {
  stop "cells without a timing view: [join $untimed {, }]"
}

# Each copy of the partition is linked as its own module (ncb_port,
# ncb_port_u_port1 and so on), and no other hierarchy is expected.
set found [lsort [lmap cell [get_cells -quiet -filter is_hierarchical==1 *] {get_full_name $cell}]]
if {$found ne [lsort $partitions]} {
  stop "the top holds the modules {$found}, expected the partitions {$partitions}"
}
foreach instance $partitions {
  if {![string match ncb_port* [get_property [get_cells $instance] ref_name]]} {
    stop "$instance is no copy of ncb_port"
  }
  set registers [llength [get_cells -quiet -filter is_sequential==1 $instance/*]]
  if {$registers == 0} {
    stop "$instance holds no register"
  }
  note [format "%-18s %d sequential cells" $instance $registers]
}

# Parasitics
if {$top_spef ne "" && [catch {read_spef $top_spef} result]} {
  stop "read_spef $top_spef: $result"
}
foreach instance $partitions {
  if {[catch {read_spef -path $instance $::env(FLAT_PORT_SPEF)} result]} {
    stop "read_spef -path $instance: $result"
  }
}

# Annotation
# A driver whose net has no other pin needs no parasitics (an unused adder
# carry, a dangling buffer) and is left out. Without the top's SPEF only the
# drivers inside the partitions are judged, and a net that leaves a partition
# through one of its ports is then only partly annotated by nature.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section none
set unannotated {}
set partial {}
set counts {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {[string trim $line] ne ""} {
    if {$section eq "none"} {
      stop "unexpected line in the annotation report: $line"
    }
    lappend $section [string trim $line]
  }
}

foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [set $section]]} {
    stop "the annotation report does not list its $section drivers as counted"
  }
}

proc partition_of {pin_name} {
  foreach instance $::partitions {
    if {[string match $instance/* $pin_name]} {
      return $instance
    }
  }
  return ""
}

# A net that reaches a partition port counts as loaded, since its loads
# beyond the port are not among the pins of the partition's own net.
set port_nets {}
foreach pin [get_pins [lindex $partitions 0]/*] {
  dict set port_nets [file tail [get_full_name $pin]] 1
}

proc on_partition_port {net} {
  set name [get_full_name $net]
  set instance [partition_of $name]
  expr {$instance ne "" && [dict exists $::port_nets [string range $name [string length $instance/] end]]}
}

proc has_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  expr {[on_partition_port $net] || [llength [get_pins -quiet -of_objects $net]] > 1}
}

set missing {}
set skipped 0
set dangling 0
foreach name $unannotated {
  if {$top_spef eq "" && [partition_of $name] eq ""} {
    incr skipped
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    stop "annotation report names $name, which is no pin"
  }
  if {[has_loads $pin]} {
    lappend missing $name
  } else {
    incr dangling
  }
}
set partly {}
set boundary 0
foreach name $partial {
  if {$top_spef eq "" && ([partition_of $name] eq "" || [on_partition_port [get_nets -of_objects [get_pins $name]]])} {
    incr boundary
    continue
  }
  lappend partly $name
}
note ""
note "Annotation"
note "  unannotated drivers with loads    [llength $missing]"
note "  partly annotated drivers          [llength $partly]"
note "  drivers without loads, left out   $dangling"
if {$top_spef eq ""} {
  note "  top drivers not judged            $skipped"
  note "  partition boundary nets, partly   $boundary"
}
foreach name [lrange [concat $missing $partly] 0 19] {
  note "    $name"
}
judge [expr {[llength $missing] + [llength $partly] == 0}] \
  "SPEF annotation: [llength $missing] drivers unannotated, [llength $partly] partly annotated"

# A first timing update here reports the incomplete parasitics, which the
# annotation above judges, to the log rather than among the messages of the
# constraints.
report_worst_slack -max

# Constraints
# Behind a built tree the port delays refer to the mean clock arrival, which
# the constraints measure at the registers. The data inputs of the switch's
# AND gates are disabled first, as in the partition's own timing, so that the
# release flops' edges do not count as clock arrivals.
foreach instance $partitions {
  foreach pin $::env(FLAT_CLOCK_DATA_PINS) {
    set_disable_timing [get_pins $instance/$pin]
  }
}
set ::clock_tree_built 1
utl::teeStringBegin
if {[catch {read_sdc $::env(FLAT_SDC)} result]} {
  utl::teeStringEnd
  stop "read_sdc: $result"
}
set_propagated_clock [all_clocks]
set messages [utl::teeStringEnd]

set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR)}]
note ""
note "Constraints: [llength [all_clocks]] clocks, [llength $warnings] warnings from read_sdc"
foreach line [lrange $warnings 0 19] {
  note "    $line"
}
judge [expr {[llength $warnings] == 0}] "constraints: [llength $warnings] warnings from read_sdc"

# Worst slack and TNS per path group
# Groups are named after the capture clock, and the crossing bounds
# (set_max_delay -ignore_clock_latency) form the group "path delay". The worst
# of the groups must equal the design's worst slack, or a group was missed.
proc parse_figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    stop "no figure in the output of '$command': [string trim $text]"
  }
  return $value
}

proc group_slack {group delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    return [list none 0.0 0]
  }
  set ends [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
    -group_path_count 10000000 -endpoint_path_count 1]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $ends]]
}

proc show {value} {
  expr {$value eq "none" ? "none" : [format %.1f $value]}
}

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set groups [concat $clock_names {{path delay} asynchronous {gated clock}}]
note ""
note [format "%-16s %10s %12s %7s %10s %12s %7s" group setup_wns setup_tns ends hold_wns hold_tns ends]
set worst [dict create max none min none]
set paths 0
foreach group $groups {
  set row {}
  foreach delay {max min} {
    lassign [group_slack $group $delay] slack total count
    if {$slack ne "none"} {
      incr paths
      if {[dict get $worst $delay] eq "none" || $slack < [dict get $worst $delay]} {
        dict set worst $delay $slack
      }
    }
    lappend row [show $slack] [format %.1f $total] $count
  }
  if {[lindex $row 0] eq "none" && [lindex $row 3] eq "none"} {
    continue
  }
  note [format "%-16s %10s %12s %7s %10s %12s %7s" $group {*}$row]
}
if {$paths == 0} {
  stop "no timing path found"
}

set design_setup [parse_figure {report_worst_slack -max -digits 3} {worst slack max (\S+)}]
set design_hold [parse_figure {report_worst_slack -min -digits 3} {worst slack min (\S+)}]
set design_setup_tns [parse_figure {report_tns -max -digits 3} {tns max (\S+)}]
set design_hold_tns [parse_figure {report_tns -min -digits 3} {tns min (\S+)}]
note [format "%-16s %10.1f %12.1f %7s %10.1f %12.1f" design $design_setup $design_setup_tns "" $design_hold $design_hold_tns]
foreach {delay figure} [list max $design_setup min $design_hold] {
  set group_worst [dict get $worst $delay]
  judge [expr {$group_worst ne "none" && abs($group_worst - $figure) <= 0.05}] \
    "path groups: worst $delay slack [show $group_worst] ps of the groups against [format %.1f $figure] ps of the design"
}
judge [expr {$design_setup >= 0}] "setup: worst slack [format %.1f $design_setup] ps, TNS [format %.1f $design_setup_tns] ps"
judge [expr {$design_hold >= 0}] "hold: worst slack [format %.1f $design_hold] ps, TNS [format %.1f $design_hold_tns] ps"
if {[info exists ::env(FLAT_HOLD_GOAL)] && $::env(FLAT_HOLD_GOAL) ne ""} {
  judge [expr {$design_hold >= $::env(FLAT_HOLD_GOAL)}] \
    "release goal: worst hold slack [format %.1f $design_hold] ps, at least $::env(FLAT_HOLD_GOAL) ps"
}

# Clock arrival at the registers
# The latency of a register is the midpoint of its early and late arrival
# less the clock's edge, so the derates on the tree cancel. Macros are no
# tree sinks and stay out. A register under two clocks counts for each.
proc pin_latency {pin clock edge} {
  set head "([get_name $clock] $edge) "
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0} {
    return none
  }
  set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] \n] 0]
  if {![regexp {^r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set origin [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]]
  if {[string is double -strict $rise_early] && ($edge eq "^" || ![string is double -strict $fall_early])} {
    return [list [expr {($rise_early + $rise_late) / 2 - $origin}] [expr {$rise_late - $origin}]]
  }
  if {[string is double -strict $fall_early]} {
    return [list [expr {($fall_early + $fall_late) / 2 - $origin}] [expr {$fall_late - $origin}]]
  }
  return none
}

# The register search follows the clock network past a generated clock and
# through case-held gates, where the timer no longer carries that clock. A
# register that shows no arrival of the clock is therefore no sink of it.
set clocked {}
set arrivals {}
set unreached {}
set unreadable {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {option edge} {-rise_clock ^ -fall_clock v} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
      }
      set cell_name [get_full_name $cell]
      set latency [pin_latency $pin $clock $edge]
      if {$latency eq ""} {
        lappend unreadable [get_full_name $pin]
        continue
      }
      if {$latency eq "none"} {
        dict incr unreached $name
        continue
      }
      dict set clocked $cell_name 1
      set level [partition_of $cell_name]
      dict lappend arrivals $name [list [expr {$level eq "" ? "top" : $level}] {*}$latency]
    }
  }
}
judge [expr {[llength $unreadable] == 0}] \
  "clock arrival: [llength $unreadable] register clock pins with an arrival that could not be read [lrange $unreadable 0 2]"

set unclocked 0
foreach cell [all_registers -edge_triggered] {
  if {![get_property $cell is_memory] && ![get_property $cell is_macro] && ![dict exists $clocked [get_full_name $cell]]} {
    incr unclocked
  }
}
note ""
note "Registers without a clock in this mode: $unclocked"
if {[dict size $unreached]} {
  note "Registers on a clock's network that take another clock or none: [join [lmap {name count} $unreached {string cat $name " " $count}] {, }]"
}
judge [expr {$unclocked == 0}] "registers without a clock: $unclocked"

# Targets from the specification's clock tree table. scan_clk has a skew
# target and no insertion limit.
set targets {}
if {$mode in {full half}} {
  dict set targets noc_clk {600 100}
  foreach instance $partitions {
    regexp {(\d+)$} $instance -> number
    dict set targets p${number}_lane_clk {420 80}
  }
} else {
  dict set targets scan_clk {- 80}
}

proc statistics {samples} {
  set middles [lmap sample $samples {lindex $sample 1}]
  set lates [lmap sample $samples {lindex $sample 2}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  list [llength $middles] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]
}

note ""
note "Clock latency at the registers in ps, as the midpoint of early and late arrival, with the latest late arrival beside it"
note [format "%-16s %-8s %9s %8s %8s %8s %8s %9s %11s" clock level registers min mean max skew late_max target]
set clock_summary {}
foreach name $clock_names {
  if {![dict exists $arrivals $name]} {
    note [format "%-16s %-8s %9d" $name all 0]
    if {[dict exists $targets $name]} {
      fail "$name: no register found for the clock target"
    }
    continue
  }
  set samples [dict get $arrivals $name]
  lassign [statistics $samples] count low mean high skew late
  set target ""
  if {[dict exists $targets $name]} {
    lassign [dict get $targets $name] insertion_limit skew_limit
    set target "$insertion_limit/$skew_limit"
    dict set clock_summary $name [list $high $skew]
    if {$insertion_limit ne "-"} {
      judge [expr {$high <= $insertion_limit}] [format "%s insertion %.1f ps, at most %d ps" $name $high $insertion_limit]
    }
    judge [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps, at most %d ps" $name $skew $skew_limit]
  }
  note [format "%-16s %-8s %9d %8.1f %8.1f %8.1f %8.1f %9.1f %11s" $name all $count $low $mean $high $skew $late $target]
  set levels [lsort -unique [lmap sample $samples {lindex $sample 0}]]
  if {[llength $levels] > 1} {
    foreach level $levels {
      set part [lsearch -all -inline -exact -index 0 $samples $level]
      lassign [statistics $part] count low mean high skew late
      note [format "%-16s %-8s %9d %8.1f %8.1f %8.1f %8.1f %9.1f" "" $level $count $low $mean $high $skew $late]
    }
  }
}

# Worst paths for the reader
set paths_file [file rootname $report_file]_paths.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $paths_file
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $paths_file

# One line for the summary table
proc worst_lane {summary index} {
  set values {}
  dict for {name figures} $summary {
    if {[string match p*_lane_clk $name]} {
      lappend values [lindex $figures $index]
    }
  }
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::max {*}$values]] : "-"}
}
set noc [expr {[dict exists $clock_summary noc_clk] ? [dict get $clock_summary noc_clk] : {- -}}]
note ""
note [format "summary %s %s %.1f %.1f %.1f %.1f %s %s %s %s" $mode $corner $design_setup $design_setup_tns \
  $design_hold $design_hold_tns {*}[lmap value $noc {expr {$value eq "-" ? "-" : [format %.1f $value]}}] \
  [worst_lane $clock_summary 0] [worst_lane $clock_summary 1]]
finish
