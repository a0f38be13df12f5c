# Partition pins by lane and by bus

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pins reach 0.096 um into the die, which meets the least metal area of M5
# and M6, and keep 2 um from the corners.
set pin_depth [dbu 0.096]
set corner_clearance [dbu 2.0]

# ports by bus, in bit order
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
proc bus {name} {
  if {![dict exists $::buses $name]} {
    error "no port or bus $name"
  }
  set bits {}
  foreach entry [lsort -integer -index 0 [dict get $::buses $name]] {
    lappend bits [lindex $entry 1]
  }
  return $bits
}
proc buses {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[bus $name]
  }
  return $bits
}

# Power straps
# The grid is drawn after the floorplan, so the straps are laid out here from
# the same STRAP settings. Each pitch holds a pair, VSS at the offset and VDD
# one strap and the gap above it, with the gaps that the power grid script
# draws. A pin track is taken only if a wire on it keeps the wide-metal
# spacing to both straps, so that the pin's net can leave on its own layer.
set strap_gaps {M5 0.072 M6 0.096}

proc strap_bands {layer_name core_low core_high} {
  lassign $::env(STRAP_$layer_name) width pitch offset
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [dbu $width]
  set pitch [dbu $pitch]
  set gap [dbu [dict get $::strap_gaps $layer_name]]
  set spacing [$layer getSpacing $width]
  set bands {}
  for {set center [expr {$core_low + [dbu $offset]}]} {$center - $width / 2 < $core_high} {incr center $pitch} {
    lappend bands [list [expr {$center - $width / 2 - $spacing}] \
      [expr {$center + $width / 2 + $gap + $width + $spacing}]]
  }
  return $bands
}

# Free tracks of an edge, in dbu along the edge, rising
proc pin_slots {side} {
  global block die core corner_clearance
  if {$side in {east west}} {
    set layer_name $::env(PIN_LAYER_HORIZONTAL)
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridY]
    set low [$die yMin]
    set high [$die yMax]
    set bands [strap_bands $layer_name [$core yMin] [$core yMax]]
  } else {
    set layer_name $::env(PIN_LAYER_VERTICAL)
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX]
    set low [$die xMin]
    set high [$die xMax]
    set bands [strap_bands $layer_name [$core xMin] [$core xMax]]
  }
  set half_width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / 2}]
  set slots {}
  foreach track [lsort -integer -unique $tracks] {
    if {$track - $half_width < $low + $corner_clearance || $track + $half_width > $high - $corner_clearance} {
      continue
    }
    set free 1
    foreach band $bands {
      if {$track + $half_width > [lindex $band 0] && $track - $half_width < [lindex $band 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $track
    }
  }
  return [list $layer_name $slots]
}

proc place_at {name side layer_name along} {
  global die pin_depth
  set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
  switch $side {
    east {set x [expr {[$die xMax] - $pin_depth / 2}]; set y $along}
    west {set x [expr {[$die xMin] + $pin_depth / 2}]; set y $along}
    north {set x $along; set y [expr {[$die yMax] - $pin_depth / 2}]}
    south {set x $along; set y [expr {[$die yMin] + $pin_depth / 2}]}
  }
  if {$side in {east west}} {
    set size [list [microns $pin_depth] [microns $width]]
  } else {
    set size [list [microns $width] [microns $pin_depth]]
  }
  place_pin -pin_name $name -layer $layer_name -location [list [microns $x] [microns $y]] \
    -pin_size $size -placed_status
}

# Spread the groups of an edge evenly over its free tracks, in order from
# north to south on the east and west edges and from west to east on the
# others. Returns the position of every pin.
proc place_edge {side groups} {
  lassign [pin_slots $side] layer_name slots
  if {$side in {east west}} {
    set slots [lreverse $slots]
  }
  set pins {}
  foreach {label names} $groups {
    lappend pins {*}$names
  }
  set count [llength $pins]
  set available [llength $slots]
  if {$count > $available} {
    error "$count pins on the $side edge, but only $available free tracks"
  }
  set step [expr {$count > 1 ? double($available - 1) / ($count - 1) : 0.0}]
  set positions [dict create]
  set index 0
  foreach name $pins {
    set along [lindex $slots [expr {round($index * $step)}]]
    place_at $name $side $layer_name $along
    dict set positions $name $along
    incr index
  }
  return $positions
}

# east: lanes
# Lane 0 is at the north end, so that lane 4p+k of port p lies north of
# lane 4p+k+1 along the top's east edge, with port 0 the northernmost.
# Within a lane the RX and TX bits alternate bit by bit.
set lane_count 4
set lane_rx [bus lane_rx_data]
set lane_tx [bus lane_tx_data]
set lane_width [expr {[llength $lane_rx] / $lane_count}]
set east {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set first [expr {$lane * $lane_width}]
  set bits {}
  foreach rx [lrange $lane_rx $first [expr {$first + $lane_width - 1}]] \
    tx [lrange $lane_tx $first [expr {$first + $lane_width - 1}]] {
    lappend bits $rx $tx
  }
  # The clock switch takes both lane clocks in the middle of the edge.
  if {$lane == $lane_count / 2} {
    lappend east "lane clocks" [buses {lane_clk_a lane_clk_b lane_rst_n}]
  }
  lappend east "lane $lane" $bits
}

# west: NoC buses
# noc_clk sits between the receive and the transmit buses, near the middle.
set west [list \
  "rx" [buses {rx_valid rx_ready rx_restart rx_count rx_data rx_vc rx_last rx_ack rx_credit rx_epoch}] \
  "noc control" [buses {noc_clk noc_rst_n port_rst link_up}] \
  "replay" [buses {replay_epoch replay_seq replay_restart}] \
  "tx" [buses {tx_valid tx_ready tx_count tx_data tx_vc tx_last tx_seq tx_epoch}] \
  "deq" [buses {deq_valid deq_vc}]]

# north: scan and ring inputs
set north [list \
  "scan in" [buses {scan_in}] \
  "test" [buses {scan_en test_mode}] \
  "ring control" [buses {ring_rst_n}] \
  "ring in" [buses {ring_in_valid ring_in_data}]]

set placed [dict create]
foreach {side groups} [list east $east west $west north $north] {
  dict set placed $side [place_edge $side $groups]
}

# ring_clk and scan_clk beside noc_clk
# In shift all three carry scan_clk, and the top's trunks then reach them
# along the same way, so that they scale alike from SS to FF. From the north
# edge, the scan_clk pin's way to the clock switch in the middle was 80 um of
# wire, and the lane registers came 20 to 45 ps later at FF than at SS
# against the noc registers. The two take the nearest free tracks, so that
# the other pins keep their places.
lassign [pin_slots west] west_layer west_slots
set taken [dict values [dict get $placed west]]
set noc_along [dict get $placed west noc_clk]
set free {}
foreach slot $west_slots {
  if {$slot ni $taken} {
    lappend free [list [expr {abs($slot - $noc_along)}] $slot]
  }
}
set free [lsort -integer -index 0 $free]
if {[llength $free] < 2} {
  error "no free track beside noc_clk for ring_clk and scan_clk"
}
set west_clocks [dict get $placed west]
foreach name {ring_clk scan_clk} entry [lrange $free 0 1] {
  place_at $name west $west_layer [lindex $entry 1]
  dict set west_clocks $name [lindex $entry 1]
}
dict set placed west $west_clocks
lappend west "clocks beside noc_clk" {ring_clk scan_clk}

# south: ring and scan outputs
# Each output sits under its input twin on the north edge, so that the ring
# runs straight down the channel between two partitions at the top.
set south_groups [list "ring out" [buses {ring_out_valid ring_out_data}] "scan out" [buses {scan_out}]]
set south [dict create]
foreach {label names} $south_groups {
  foreach name $names {
    set twin [string map {_out _in} $name]
    if {![dict exists $placed north $twin]} {
      error "$name has no twin $twin on the north edge"
    }
    set along [dict get $placed north $twin]
    place_at $name south $::env(PIN_LAYER_VERTICAL) $along
    dict set south $name $along
  }
}
dict set placed south $south

# Every port sits on the edge that the PINS settings give it, exactly once.
set edge_of [dict create]
foreach side {east west north south} {
  dict for {name along} [dict get $placed $side] {
    if {[dict exists $edge_of $name]} {
      error "$name is placed twice"
    }
    dict set edge_of $name $side
  }
}
foreach side {east west north south} {
  foreach name [ports_matching $::env(PINS_[string toupper $side])] {
    if {![dict exists $edge_of $name]} {
      error "$name is in PINS_[string toupper $side] but has no place in the pin plan"
    }
    if {[dict get $edge_of $name] ne $side} {
      error "$name is placed on the [dict get $edge_of $name] edge, not $side"
    }
  }
}
dict for {bus bits} $buses {
  foreach entry $bits {
    if {![dict exists $edge_of [lindex $entry 1]]} {
      error "port [lindex $entry 1] is in no pin group"
    }
  }
}

# pin plan report
set report [open $report_dir/pins.rpt w]
puts $report [format "%-6s %-14s %5s %10s %10s" edge group pins from to]
foreach {side groups} [list east $east west $west north $north south $south_groups] {
  foreach {label names} $groups {
    set first [dict get $placed $side [lindex $names 0]]
    set last [dict get $placed $side [lindex $names end]]
    puts $report [format "%-6s %-14s %5d %10.3f %10.3f" $side $label [llength $names] \
      [microns $first] [microns $last]]
  }
}
close $report
