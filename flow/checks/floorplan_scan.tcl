# Floorplan and scan targets, held against a placed checkpoint and the flow's settings

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/clock_roots.tcl
set checkpoint $::env(CHECKPOINT)
read_db $result_dir/$checkpoint.odb

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set failures 0
set report [open $report_dir/floorplan_scan_$checkpoint.rpt w]
puts $report "$level, $checkpoint"

proc result {name faults {details {}}} {
  global failures report
  if {[llength $details] == 0} {
    set details $faults
    set faults [llength $faults]
  }
  if {$faults == 0} {
    puts $report [format "pass  %s" $name]
  } else {
    puts $report [format "FAIL  %s (%d)" $name $faults]
    foreach line [lrange $details 0 19] {
      puts $report "      $line"
    }
    incr failures
  }
}

proc dict_get_list {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return {}
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc box_microns {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# targets of the specification
set max_chain_length 2000
set halo 2.0
if {$level eq "ncb_port"} {
  set top_layer M6
  set chain_domains {lane lane lane lane lane noc noc ring}
  set sides {
    right {lane_clk_a lane_clk_b lane_rst_n lane_rx_data* lane_tx_data*}
    left {noc_clk ring_clk scan_clk noc_rst_n port_rst link_up rx_* tx_* replay_* deq_*}
    top {ring_rst_n ring_in_* scan_en test_mode scan_in*}
    bottom {ring_out_* scan_out*}
  }
} else {
  set top_layer M7
  set chain_domains {noc noc noc noc noc noc noc noc noc noc noc ring}
  set sides {
    right {p?_lane_*}
    left {noc_clk noc_rst_n p?_noc_*}
    top {ring_clk ring_rst_n ring_in_* scan_clk scan_en test_mode scan_in*}
    bottom {ring_out_* scan_out*}
  }
}

# settings
set faults {}
if {$::env(CORE_UTILIZATION) != 52} {
  lappend faults "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 52"
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {$::env(POWER_PIN_LAYER) ne $top_layer} {
  lappend faults "POWER_PIN_LAYER is $::env(POWER_PIN_LAYER), not $top_layer"
}
set chain_settings {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] domain count
  lappend chain_settings {*}[lrepeat $count $domain]
}
if {$chain_settings ne $chain_domains} {
  lappend faults "SCAN_CHAINS gives '$chain_settings', not '$chain_domains'"
}
result "settings: utilization, top layer $top_layer, supply pins, chains" $faults

# utilization
# The starting figure is the synthesized area over the core that the level
# owns, which at the top leaves out the partitions.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set owned_area $core_area
set macro_area 0
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "ncb_port"} {
    lappend partitions $inst
    set owned_area [expr {$owned_area - $area}]
  } else {
    lappend srams $inst
    set macro_area [expr {$macro_area + $area}]
  }
}
set synthesized_area ""
set floorplan_report $report_dir/floorplan.rpt
if {[file exists $floorplan_report]} {
  set text [read [set channel [open $floorplan_report]]]
  close $channel
  regexp {synthesized cell area\s+([0-9.]+)} $text -> synthesized_area
}
set faults {}
if {$synthesized_area eq ""} {
  lappend faults "no synthesized cell area in $floorplan_report"
} else {
  set starting [expr {100.0 * ($synthesized_area + $macro_area) / $owned_area}]
  if {abs($starting - 52.0) > 1.0} {
    lappend faults [format "starting utilization %.1f %%, not 52 %%" $starting]
  }
  set placed [expr {100.0 * ([standard_cell_area] + $macro_area) / $owned_area}]
  if {$placed > 100.0 * $::env(PLACE_DENSITY)} {
    lappend faults [format "placed utilization %.1f %% over the density of %s" $placed $::env(PLACE_DENSITY)]
  }
  puts $report [format "      starting %.1f %%, placed %.1f %% of %.0f um2" $starting $placed $owned_area]
}
result "utilization" $faults

# pin sides and layers
set die [$block getDieArea]
set faults {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          lappend faults "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    if {[matches_any $name $patterns]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    lappend faults "$name has no side among the targets"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend faults "$name on $layer, above $top_layer"
      }
      set on_edge [dict create \
        left [expr {[$box xMin] == [$die xMin]}] \
        right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] \
        top [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on_edge $side]} {
        lappend faults "$name at [box_microns $box], not on the $side edge"
      }
    }
  }
}
result "$pins pins on their edges at or under $top_layer" $faults

# the top: bands, partitions, macros, keep-outs and the M7 share
if {$level eq "ncb_top"} {
  set faults {}
  set port_spans [dict create]
  foreach inst $partitions {
    if {![regexp {u_port([0-9])$} [$inst getName] -> port]} {
      lappend faults "partition [$inst getName] has no port number"
      continue
    }
    set box [$inst getBBox]
    dict set port_spans $port [list [$box yMin] [$box yMax]]
    if {[$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] is [$inst getOrient], not R0"
    }
    set east_gap [microns [expr {[$die xMax] - [$box xMax]}]]
    if {abs($east_gap - 3.0) > 0.3} {
      lappend faults [format "[$inst getName] stands %.2f um from the east edge, not 3" $east_gap]
    }
  }
  if {[dict size $port_spans] != 4} {
    lappend faults "[dict size $port_spans] partitions, not 4"
  }
  set spans [lsort -integer -index 0 [dict values $port_spans]]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set channel [microns [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]]
    if {$channel > 12.0} {
      lappend faults [format "channel of %.2f um between partitions, over 12" $channel]
    }
  }
  foreach port [lsort [dict keys $port_spans]] {
    if {[dict exists $port_spans [expr {$port - 1}]] &&
        [lindex [dict get $port_spans $port] 1] > [lindex [dict get $port_spans [expr {$port - 1}]] 0]} {
      lappend faults "u_port$port lies north of u_port[expr {$port - 1}]"
    }
  }
  result "partitions stacked on the east edge, channels up to 12 um" $faults

  # Each port's band spans its partition and half of each channel beside it.
  set faults {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^p([0-9])_(noc|lane)_} [$bterm getName] -> port]} {
      continue
    }
    if {![dict exists $port_spans $port]} {
      continue
    }
    lassign [dict get $port_spans $port] low high
    set reach [dbu 6.0]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] < $low - $reach || [$box yMax] > $high + $reach} {
        lappend faults "[$bterm getName] at [box_microns $box], outside band $port"
      }
    }
  }
  result "NoC and lane pins in front of their own port" $faults

  set faults {}
  set rams [dict create]
  foreach inst $srams {
    if {![regexp {u_engine([0-9])} [$inst getName] -> port]} {
      lappend faults "SRAM [$inst getName] belongs to no engine"
      continue
    }
    dict lappend rams $port,[[$inst getMaster] getName] $inst
  }
  foreach port [lsort [dict keys $port_spans]] {
    set banks [lsort -command compare_names [dict_get_list $rams $port,fakeram_256x128]]
    set regfiles [dict_get_list $rams $port,fakeregfile_128x64]
    if {[llength $banks] != 2 || [llength $regfiles] != 4} {
      lappend faults "port $port has [llength $banks] replay banks and [llength $regfiles] regfiles"
      continue
    }
    lassign $banks west east
    foreach {inst wanted} [list $west MY $east R0] {
      if {[$inst getOrient] ne $wanted} {
        lappend faults "[$inst getName] is [$inst getOrient], not $wanted"
      }
    }
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
      lappend faults "replay bank 0 of port $port is not west of bank 1"
    }
    foreach inst $regfiles {
      if {[$inst getOrient] ne "MY"} {
        lappend faults "[$inst getName] is [$inst getOrient], not MY"
      }
      if {[[$inst getBBox] xMin] <= [[$east getBBox] xMax]} {
        lappend faults "[$inst getName] is not east of the replay banks"
      }
    }
  }
  result "SRAMs by band, banks MY and R0, regfiles MY" $faults

  set faults {}
  set keep [dbu $halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [concat $srams $partitions] {
      set outline [$macro getBBox]
      if {[$box xMin] < [$outline xMax] + $keep && [$outline xMin] - $keep < [$box xMax] &&
          [$box yMin] < [$outline yMax] + $keep && [$outline yMin] - $keep < [$box yMax]} {
        lappend faults "[$inst getName] within $halo um of [$macro getName]"
      }
    }
  }
  result "no cell within the $halo um halos" $faults

  # The fabric keeps a third of the M7 tracks: stripes that run the whole
  # height of the die and cover a third of its width.
  set layer [[ord::get_db_tech] findLayer M7]
  set blocked 0
  set faults {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      lappend faults "M7 blockage [box_microns $box] does not span the die"
    }
    set blocked [expr {$blocked + [$box dx]}]
  }
  set share [expr {double($blocked) / [$die dx]}]
  if {abs($share - 1.0 / 3.0) > 0.01} {
    lappend faults [format "M7 blockages cover %.3f of the width, not a third" $share]
  }
  puts $report [format "      M7 blocked over %.3f of the width" $share]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          if {[$box getTechLayer] eq $layer && [$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax]} {
            lappend faults "[$net getName] strap at x [microns [$wire xMin]] lies on a blocked stripe"
          }
        }
      }
    }
  }
  result "a third of M7 blocked, no strap on it" $faults
}

# scan chains
# Each chain is followed from its input port through SI pins, and through any
# buffers that repair put on the way, to its output port.
proc next_in_chain {net chain} {
  set pending [list $net]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$mterm getName] eq "SI"} {
        lappend found $inst
      } elseif {![$master isSequential] && [llength [signal_pins $master]] == 2} {
        lappend pending [[$inst findITerm [lindex [signal_pins $master] 1]] getNet]
      }
    }
  }
  return $found
}

proc signal_pins {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  return [concat $inputs $outputs]
}

if {[regexp {^[0-5]_} $checkpoint]} {
  result "scan chains (not stitched before 6_scan_stitch)" 1 [list "checkpoint $checkpoint comes before the stitch"]
} else {
  set faults {}
  set lengths {}
  for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "no net on scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      set next [next_in_chain $net $chain]
      if {[llength $next] != 1} {
        lappend faults "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]: [llength $next] successors"
        break
      }
      if {$next eq "port"} {
        break
      }
      set last $next
      incr length
      if {[clock_domain $last] ne [lindex $chain_domains $chain]} {
        lappend faults "chain $chain holds [$last getName] of domain [clock_domain $last]"
      }
      if {$length > $max_chain_length} {
        break
      }
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain stops at [$last getName]"
        break
      }
    }
    lappend lengths $length
    if {$length > $max_chain_length} {
      lappend faults "chain $chain holds over $max_chain_length flops"
    }
    if {$last ne "" && [matches_any [$last getName] $::env(SCAN_SYNC_FIRST)]} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  if {[$block findBTerm scan_in\[[llength $chain_domains]\]] ne "NULL" && $level eq "ncb_port"} {
    lappend faults "more scan inputs than [llength $chain_domains] chains"
  }
  puts $report "      chain lengths: $lengths"
  result "[llength $chain_domains] chains by clock root, each up to $max_chain_length flops" $faults
}

close $report
if {$failures > 0} {
  error "$failures of the floorplan and scan checks failed"
}
