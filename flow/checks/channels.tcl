# Channels between the stacked partitions of the top

source [file join [file dirname [info script]] common.tcl]
set layout $::env(CHECK_DEF)
set limit 12.0
open_report $::env(CHECK_REPORT) "$level, partition channels in $layout"
read_layout $layout

set placed [partitions]
set faults {}
foreach inst $placed {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
  }
}
if {[llength $placed] != 4} {
  lappend faults "[llength $placed] partitions, not 4"
}
result "four placed partitions" [llength $faults] $faults

# Channels from south to north. A channel is the plain gap between two boxes
# that share a column, so partitions side by side or overlapping fail.
set boxes [lsort -integer -index 1 [lmap inst $placed {
  set box [$inst getBBox]
  list [$inst getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
set faults {}
set widths {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] south_name - south_top south_west south_east
  lassign [lindex $boxes $index] north_name north_bottom - north_west north_east
  set width [microns [expr {$north_bottom - $south_top}]]
  lappend widths [format "%s to %s %.3f" $south_name $north_name $width]
  if {$north_west != $south_west || $north_east != $south_east} {
    lappend faults "$north_name and $south_name are not in one column"
  }
  if {$width <= 0} {
    lappend faults [format "%s overlaps %s by %.3f um" $north_name $south_name [expr {-$width}]]
  } elseif {$width > $limit} {
    lappend faults [format "%.3f um between %s and %s, over %.0f" $width $south_name $north_name $limit]
  }
}
foreach line $widths {
  note "channel $line um"
}
result [format "channels between partitions at most %.0f um" $limit] [llength $faults] $faults

close_report "channel"
