# Lane port buffers in the edge space, each in the row of its partition pin

set edge_of [dict create]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ncb_port"} {
    dict set edge_of [$inst getName] [[$inst getBBox] xMax]
    lappend partition_boxes [$inst getBBox]
  }
}

# The floorplan keeps placement out of the strip until now.
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach partition $partition_boxes {
    if {[$box xMin] >= [$partition xMax] && [$box yMin] < [$partition yMax] && [$box yMax] > [$partition yMin]} {
      odb::dbBlockage_destroy $blockage
      incr opened
      break
    }
  }
}
if {$opened != [llength $partition_boxes]} {
  error "found $opened edge space blockages for [llength $partition_boxes] partitions"
}

set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]
set core_y [[$block getCoreArea] yMin]
set edge_rows [dict create]
foreach row [$block getRows] {
  if {[string match ROW_*_edge [$row getName]]} {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict set edge_rows [$box yMin] [list $row [expr {[$box xMin] + $tap_width}] [expr {[$box xMax] - $tap_width}]]
  }
}
if {[dict size $edge_rows] == 0} {
  error "the floorplan has no edge space rows"
}

proc lane_buffer {bterm} {
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "lane port [$bterm getName] has [llength $found] port buffers"
  }
  return [lindex $found 0]
}

# partition pin on the buffer's other side
proc partition_pin {buffer port_net} {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL" || $net eq $port_net} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "ncb_port"} {
        return $load
      }
    }
  }
  error "port buffer [$buffer getName] reaches no partition pin"
}

# Buffers side by side in the row of their pin
# The row holds the M6 track of the pin, so the net runs straight from the
# port to the pin and never crosses a partition.
set next_x [dict create]
set lane_buffers {}
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  if {![string match p*_lane_* $port_name] || [string match p*_lane_clk_* $port_name]} {
    continue
  }
  set buffer [lane_buffer $bterm]
  set pin [partition_pin $buffer [$bterm getNet]]
  lassign [$pin getAvgXY] found x pin_y
  if {!$found} {
    error "partition pin [[$pin getInst] getName]/[[$pin getMTerm] getName] has no shape"
  }
  set row_y [expr {$core_y + ($pin_y - $core_y) / $row_height * $row_height}]
  if {![dict exists $edge_rows $row_y]} {
    error "no edge space row at the pin of $port_name"
  }
  lassign [dict get $edge_rows $row_y] row row_start row_end
  set x [expr {[dict exists $next_x $row_y] ? [dict get $next_x $row_y] : $row_start}]
  set width [[$buffer getMaster] getWidth]
  if {$x + $width > $row_end} {
    error "edge space row [$row getName] is full at the buffer of $port_name"
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  dict set next_x $row_y [expr {$x + $width}]
  lappend lane_buffers [list $buffer [[$pin getInst] getName] $row_y]
}
puts "lane port buffers placed in the edge space: [llength $lane_buffers] in [dict size $next_x] rows"

detailed_placement

# Every lane buffer must stay east of its partition, in or next to its row.
set strays 0
foreach entry $lane_buffers {
  lassign $entry buffer partition row_y
  set box [$buffer getBBox]
  if {[$box xMin] < [dict get $edge_of $partition] || abs([$box yMin] - $row_y) > $row_height} {
    puts "lane port buffer [$buffer getName] left the edge space for [microns [$box xMin]] [microns [$box yMin]]"
    incr strays
  }
}
if {$strays > 0} {
  error "$strays lane port buffers were legalized outside the edge space"
}
