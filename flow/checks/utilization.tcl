# Utilization of the level's own core, at the floorplan or on the final layout

source [file join [file dirname [info script]] common.tcl]
set stage $::env(CHECK_STAGE)
set layout $::env(CHECK_LAYOUT)
open_report $::env(CHECK_REPORT) "$level, utilization of $layout ($stage)"
read_layout $layout

# Own cells and SRAMs over the core less the partitions. Tap, fill and decap
# cells are left out at both points, since the floorplan sizes the core from
# the synthesized cells alone and the others only take up what is left.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set areas [dict create logic 0 tap 0 filler 0 macro 0 partition 0]
set macros 0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict set areas $kind [expr {[dict get $areas $kind] + [master_area $master]}]
  if {$kind in {macro partition}} {
    incr macros
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
}
set owned [expr {$core_area - [dict get $areas partition]}]
set used [expr {[dict get $areas logic] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $owned}]
note [format "core %.1f um2, partitions %.1f, owned %.1f" $core_area [dict get $areas partition] $owned]
note [format "cells %.1f um2, SRAMs %.1f; left out tap cells %.1f, fill and decap %.1f" \
  [dict get $areas logic] [dict get $areas macro] [dict get $areas tap] [dict get $areas filler]]
if {$macros > 0} {
  result "$macros SRAMs and partitions placed" [llength $unplaced] $unplaced
}

# A correct floorplan lands just under 52 %, because it rounds the core up to
# whole sites and, at the partition, to an even number of rows. One row of the
# partition is 0.2 % of its core and one site column of the top 0.07 %, so
# half a point covers the rounding and still catches a core sized for 51 or
# 53 %.
if {$stage eq "floorplan"} {
  set target 52.0
  set tolerance 0.5
  set text [format "start utilization %.1f %%, target %.0f %% within %.1f points" $utilization $target $tolerance]
  result $text [expr {abs($utilization - $target) > $tolerance}] \
    [list [format "%.2f %% of %.0f um2 owned" $utilization $owned]]
} else {
  note [format "final utilization %.1f %% of %.0f um2 owned (reported, no limit)" $utilization $owned]
}

close_report "utilization"
