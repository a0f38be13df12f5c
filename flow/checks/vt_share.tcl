# SLVT share of the level's own cells, and of the whole bridge at the top

source [file join [file dirname [info script]] common.tcl]
set layout $::env(CHECK_DEF)
set limit 32.0
open_report $::env(CHECK_REPORT) "$level, Vt share of $layout"
read_layout $layout

# Vt by the kit's cell suffix
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set left_out [dict create filler 0 tap 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  if {$kind in {partition macro}} {
    continue
  }
  if {$kind ne "logic"} {
    dict incr left_out $kind
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] || ![dict exists $counts $tag]} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  dict incr counts $tag
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [dict get $counts SL]
note [format "RVT %d, LVT %d, SLVT %d, SRAM Vt %d; left out %d fill and decap, %d tap cells" \
  [dict get $counts R] [dict get $counts L] $slvt [dict get $counts SRAM] \
  [dict get $left_out filler] [dict get $left_out tap]]
result "every cell has a known Vt" [llength $unknown] $unknown

proc judge_share {name slvt cells} {
  global limit
  if {$cells == 0} {
    result "$name: SLVT share" 1 [list "no cells counted"]
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  set text [format "%s: SLVT share %.1f %% of %d cells, limit %.0f %%" $name $share $cells $limit]
  if {$share > $limit} {
    result $text 1 [list [format "%d SLVT cells" $slvt]]
  } else {
    result $text 0
  }
}

judge_share $level $slvt $cells
# machine-readable line for the level above
note "counted $cells slvt $slvt"

# The whole bridge counts the top's cells and four times the partition's, from
# the partition's own report, which must be newer than the partition's layout.
if {[info exists ::env(CHECK_PARTITION_VT)]} {
  set partition_report $::env(CHECK_PARTITION_VT)
  set partition_layout $::env(CHECK_PARTITION_DEF)
  set faults {}
  if {![file exists $partition_report]} {
    lappend faults "no partition report $partition_report"
  } elseif {![file exists $partition_layout] || [file mtime $partition_report] < [file mtime $partition_layout]} {
    lappend faults "$partition_report is older than $partition_layout or the layout is missing"
  } else {
    set channel [open $partition_report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s+counted (\d+) slvt (\d+)$} $text -> partition_cells partition_slvt]} {
      lappend faults "no cell count in $partition_report"
    }
  }
  if {[llength $faults] > 0} {
    result "bridge: SLVT share" [llength $faults] $faults
  } else {
    set copies [llength [partitions]]
    if {$copies != 4} {
      result "bridge: four partitions" 1 [list "$copies partitions placed"]
    }
    judge_share "bridge (top and $copies partitions)" \
      [expr {$slvt + $copies * $partition_slvt}] [expr {$cells + $copies * $partition_cells}]
  }
}

close_report "Vt"
