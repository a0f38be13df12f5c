# Top floorplan: partitions on the east edge, one band of SRAMs and logic per port

source $::env(FLOW_DIR)/scripts/load.tcl
load_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no view of $master_name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# instances by query
set partitions {}
set banks [dict create]
set regfiles [dict create]
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch [$master getName] {
    ncb_port {
      lappend partitions $name
      continue
    }
    fakeram_256x128 {
      regexp {u_engine([0-9])} $name -> port
      dict lappend banks $port $name
    }
    fakeregfile_128x64 {
      regexp {u_engine([0-9])} $name -> port
      dict lappend regfiles $port $name
    }
  }
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  error "expected four partitions, found '$partitions'"
}

lassign [size_of ncb_port] partition_width partition_height
lassign [size_of fakeram_256x128] bank_width bank_height
lassign [size_of fakeregfile_128x64] regfile_width regfile_height

# height
# Four partitions and three channels, with the edge space north and south.
set margin $::env(CORE_MARGIN)
set edge $::env(EDGE_SPACE)
set halo $::env(MACRO_HALO)
set channel $::env(PARTITION_CHANNEL)
set stack_height [expr {4 * $partition_height + 3 * $channel + 2 * $edge}]
set rows [expr {int(ceil(($stack_height - 2 * $margin) / $row_height))}]
incr rows [expr {$rows % 2}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# width
# The band stack sets the least width. The two logic channels of each band
# then widen or narrow, in their planned ratio, until the top's own cells and
# SRAMs fill 52 % of the core less the partitions.
set cell_area [standard_cell_area]
set owned_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {($owned_area + 4 * $partition_width * $partition_height) / $core_height}]
# The outline was frozen with the RTL. A later netlist keeps its core width,
# and the two channels take what the fixed columns leave.
if {$::env(CORE_WIDTH) ne ""} {
  set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
}
set bank_channel $::env(BANK_CHANNEL)
set west_channel $::env(PARTITION_CHANNEL_WEST)
set fixed_width [expr {$::env(PORT_STRIP) + $halo + 2 * $bank_width + 2 * $halo + $regfile_width \
  + $partition_width + $edge - $margin}]
set channel_share [expr {($core_width - $fixed_width) / ($bank_channel + $west_channel)}]
set least_share 0.5
if {$channel_share < $least_share} {
  puts "Note: the channels are held at half their planned width, which leaves the top under 52 %"
  set channel_share $least_share
}
set bank_channel [expr {$bank_channel * $channel_share}]
set west_channel [expr {$west_channel * $channel_share}]
set sites [expr {int(ceil(($fixed_width + $bank_channel + $west_channel) / $site_width - 1e-6))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
# Port 0 is the northernmost, after the ring's entry. Each partition origin
# sits on the M5 and M6 tracks, so that its pins line up with the top's, and
# is rounded up so that no channel grows past its width.
set partition_x [snap [expr {$die_width - $edge - $partition_width}] 0.432]
set bands [dict create]
set top_edge [expr {$die_height - $edge}]
for {set port 0} {$port < 4} {incr port} {
  set y [expr {ceil(($top_edge - $partition_height) / 0.064 - 1e-6) * 0.064}]
  place_macro -macro_name [lindex $partitions $port] -location [list $partition_x $y] -orientation R0 -exact
  dict set bands $port [list $y [expr {$y + $partition_height}]]
  set top_edge [expr {$y - $channel}]
}

# SRAMs of each band
# From west to east: the port register strip, replay bank 0 (pins east), the
# bank channel, replay bank 1 (pins west), the regfile column (pins east) and
# the channel against the partition.
set bank0_x [expr {$margin + $::env(PORT_STRIP) + $halo}]
set bank1_x [expr {$bank0_x + $bank_width + $bank_channel}]
set regfile_x [expr {$bank1_x + $bank_width + 2 * $halo}]
dict for {port span} $bands {
  lassign $span low high
  set middle [expr {($low + $high) / 2.0}]
  set names [lsort [dict get $banks $port]]
  if {[llength $names] != 2} {
    error "port $port has the replay banks '$names'"
  }
  set y [snap [expr {$middle - $bank_height / 2.0}] 0.048]
  place_macro -macro_name [lindex $names 0] -location [list [snap $bank0_x 0.054] $y] -orientation MY
  place_macro -macro_name [lindex $names 1] -location [list [snap $bank1_x 0.054] $y] -orientation R0

  set names [lsort [dict get $regfiles $port]]
  if {[llength $names] != 4} {
    error "port $port has the regfiles '$names'"
  }
  set column_height [expr {4 * $regfile_height + 3 * $halo}]
  set top_y [expr {$middle + $column_height / 2.0}]
  foreach name $names {
    set y [snap [expr {$top_y - $regfile_height}] 0.048]
    place_macro -macro_name $name -location [list [snap $regfile_x 0.054] $y] -orientation MY
    set top_y [expr {$top_y - $regfile_height - $halo}]
  }
}

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Rows in the edge space
# Tapcell keeps every row a macro halo away from the partitions, which leaves
# the strip between a partition's east edge and the core edge without rows.
# Each row cut there gets a short twin in the strip, with the orientation of
# its western part, so that the followpin rails land on it. The twin starts
# two sites clear of the partition, whose own M2 wires reach 0.085 um from its
# edge, and ends in a tap cell at each side like the rows that tapcell made.
set core [$block getCoreArea]
set site_dbu [$site getWidth]
set halo_dbu [dbu $halo]
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_width [$tap_master getWidth]
set edge_rows 0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set row_start [expr {[$box xMax] + 2 * $site_dbu}]
  set row_sites [expr {([$core xMax] - $row_start) / $site_dbu}]
  set cut [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] - $halo_dbu || [$row_box yMin] >= [$box yMax] + $halo_dbu} {
      continue
    }
    if {[$row_box xMax] > [$box xMin]} {
      error "row [$row getName] runs into partition $name"
    }
    if {![regexp {^ROW_([0-9]+)} [$row getName] -> index]} {
      error "row [$row getName] has no row number"
    }
    dict set cut [$row_box yMin] [list $index [$row getOrient]]
  }
  dict for {y entry} $cut {
    lassign $entry index orient
    odb::dbRow_create $block ROW_${index}_edge $site $row_start $y $orient HORIZONTAL $row_sites $site_dbu
    set right_orient [expr {$orient eq "R0" ? "MY" : "R180"}]
    foreach {side x tap_orient} [list Left $row_start $orient \
        Right [expr {$row_start + $row_sites * $site_dbu - $tap_width}] $right_orient] {
      set tap [odb::dbInst_create $block $tap_master PHY_EDGE_ROW_${index}_edge_$side]
      $tap setOrient $tap_orient
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
    }
    incr edge_rows
  }

  # The strip is kept for the lane port buffers, which come with the clock
  # tree, so that placement puts no other cell there. The blockage stops
  # short of the tap cells, which the placement check would flag under it.
  set low [tcl::mathfunc::min {*}[dict keys $cut]]
  set high [expr {[tcl::mathfunc::max {*}[dict keys $cut]] + [$site getHeight]}]
  odb::dbBlockage_create $block [expr {$row_start + $tap_width}] $low \
    [expr {$row_start + $row_sites * $site_dbu - $tap_width}] $high
}
puts "edge space rows: $edge_rows of $row_sites sites"

# M7 share of the fabric
# Stripes of 16 tracks in every 48 run the full height of the die. They start
# from the core edge like the grid's M7 straps, which fall between them.
lassign $::env(M7_BLOCKAGE) period width offset
set layer [[ord::get_db_tech] findLayer M7]
set x [expr {$margin + $offset}]
while {$x + $width <= $die_width} {
  odb::dbObstruction_create $block $layer [dbu $x] 0 [dbu [expr {$x + $width}]] [dbu $die_height]
  set x [expr {$x + $period}]
}

# pins
# NoC ports leave west in front of their band, lane ports east in front of
# their partition, the ring and the test ports north and south.
dict for {port span} $bands {
  lassign $span low high
  set_io_pin_constraint -pin_names [ports_matching "p${port}_noc_*"] -region left:$low-$high
  set_io_pin_constraint -pin_names [ports_matching "p${port}_lane_*"] -region right:$low-$high
}
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names {noc_clk noc_rst_n} -region left:[expr {$middle - 3}]-[expr {$middle + 3}]
# The north and south ports stay west of the partitions, whose edges leave
# only the edge space to the die.
set west_span [expr {$margin + 2}]-[expr {$partition_x - 2}]
set_io_pin_constraint -pin_names [ports_matching $::env(PINS_NORTH)] -region top:$west_span
set_io_pin_constraint -pin_names [ports_matching $::env(PINS_SOUTH)] -region bottom:$west_span
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 2

# Lane ports face their partition pins
# Each lane port sits on the M6 track of the partition pin that it feeds, so
# that its net crosses the edge space straight. The pin placer spreads them
# evenly instead, and 3,750 nets then run north and south in the edge space.
set aligned 0
foreach bterm [$block getBTerms] {
  if {![string match p*_lane_* [$bterm getName]]} {
    continue
  }
  set target NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "ncb_port"} {
      set target $iterm
    }
  }
  if {$target eq "NULL"} {
    error "lane port [$bterm getName] feeds no partition"
  }
  set inst [$target getInst]
  if {[$inst getOrient] ne "R0"} {
    error "partition [$inst getName] is not placed R0"
  }
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set pin_layer [[$shape getTechLayer] getName]
  set origin_y [lindex [$inst getOrigin] 1]
  set y [microns [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]]
  set height [microns [expr {[$shape yMax] - [$shape yMin]}]]
  place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $die_width $y] \
    -pin_size [list 0.2 $height] -force_to_die_boundary
  incr aligned
}
puts "lane ports aligned with their partition pins: $aligned"

set report [open $report_dir/floorplan.rpt w]
puts $report [format "synthesized cell area  %.1f um2" $cell_area]
puts $report [format "SRAM area              %.1f um2" $macro_area]
puts $report [format "partition              %.3f x %.3f um" $partition_width $partition_height]
puts $report [format "core                   %.3f x %.3f um (%d sites, %d rows)" $core_width $core_height $sites $rows]
puts $report [format "die                    %.3f x %.3f um (%.2f to 1)" $die_width $die_height \
  [expr {$die_height / $die_width}]]
puts $report [format "bank channel           %.2f um" $bank_channel]
puts $report [format "partition channel west %.2f um" $west_channel]
set owned [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
puts $report [format "starting utilization   %.1f %% of %.0f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $owned}] $owned]
close $report

save_checkpoint 2_floorplan
