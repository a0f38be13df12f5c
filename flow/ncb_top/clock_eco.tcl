# Clock ECO: the partitions' registers meet in shift, on the extracted layout

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow fast}
read_corner_views $corners
read_db $result_dir/14_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# In shift, scan_clk reaches each partition three ways: through the noc_clk
# test mux and the noc trunk, through the ring_clk test mux and the ring
# trunk, and through the scan trunk to the scan_clk pin, which feeds the lane
# tree. The clock tree stage balances these legs on placement estimates. Here
# they are set again on extracted wires, at the slow and the fast corner, so
# that the registers behind the three pins meet: each pin's arrival plus the
# partition's own latency behind it, which the partition's views list per
# corner. Matching the pins alone left the lane registers 30 to 80 ps behind
# the noc registers, since the partition's trees are not equal in shift and
# the legs scale differently from SS to FF. Only shift-only legs change: the
# scan inputs of the two test muxes and the scan trunk.
set noc_leg u_noc_clock_mux.u_mux/B1
set ring_leg u_ring_clock_mux.u_mux/B1
set delay_cell $::env(CTS_DELAY_BUFFER)

# A pin by its exact name, brackets and all
proc exact_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "no single pin $name"
  }
  return $pin
}

proc arrival {pin} {
  set time [get_property [exact_pin $pin] arrival_max_rise]
  if {$time eq ""} {
    error "no clock arrival at $pin"
  }
  return $time
}

# Rising arrival at one corner, midway between early and late
proc midpoint {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [exact_pin $pin]]
  set head "(scan_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising scan_clk arrival at $pin at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ports {u_port0 u_port1 u_port2 u_port3}
set clock_pins {noc_clk ring_clk scan_clk}

proc driver_of {pin} {
  set net [get_nets -of_objects [exact_pin $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    return $driver
  }
  error "no driver on the net of $pin"
}

# input pin of the buffer that drives a pin's net
proc driver_input {pin} {
  set cell [get_cells -of_objects [driver_of $pin]]
  return "[get_full_name $cell]/A"
}

# Partition latency behind each clock pin in shift, per corner
set latency [dict create]
foreach path $::env(BLOCK_SHIFT_LATENCY_FILES) {
  if {![regexp {_shift_latency_([a-z]+)\.txt$} $path -> corner]} {
    error "no corner in the name $path"
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (\d+) (-?[0-9.]+)$} $line -> pin count value]} {
      dict set latency $corner $pin $value
    }
  }
  close $file
}
foreach corner $corners {
  foreach pin $clock_pins {
    if {![dict exists $latency $corner $pin]} {
      error "no $corner shift latency of $pin in $::env(BLOCK_SHIFT_LATENCY_FILES)"
    }
  }
}

# The shift constraints, read once the wires are extracted, so that the mean
# arrival behind them is the extracted one
extract_parasitics -ext_model_file $rules -for_timing
read_built_constraints [file join [file dirname $::env(SDC_FILE)] shift.sdc]

# Delay of one delay cell on a clock leg at each corner, read from the cells
# that the tree stage put on the shift legs
set step [dict create]
foreach corner $corners {
  set samples {}
  foreach cell [get_cells -quiet *_delay*] {
    if {[get_property $cell ref_name] ne $delay_cell} {
      continue
    }
    set name [get_full_name $cell]
    if {[catch {expr {[midpoint $name/Y $corner] - [midpoint $name/A $corner]}} sample] == 0} {
      lappend samples $sample
    }
  }
  if {[llength $samples] == 0} {
    error "no delay cell on a clock leg to measure"
  }
  dict set step $corner [mean $samples]
  puts [format "delay cell %s: %.1f ps at the %s corner, mean of %d" $delay_cell [mean $samples] $corner [llength $samples]]
}

# Groups and legs
# Per corner, the groups that must meet in shift are the top's noc and ring
# registers and, in each partition, the registers behind its three pins (the
# pin's arrival plus the partition's latency behind it). A lead of the lane
# registers was tried for the top's lane inputs: at 110 ps (SS) it broke the
# hold of the RX FIFO's entries into the top's registers, since the FIFO has
# no head register, and the hold buffers there cost 316 ps of noc_clk setup.
# Each leg is a count of delay cells:
#   noc, ring       scan inputs of the two test muxes
#   top_noc         ahead of the top's own noc_clk tree, every mode
#   noc_BRANCH      noc trunk branch, every mode
#   ring_BRANCH     ring trunk branch, every mode
#   scan_BRANCH     scan trunk branch
#   removed         scan trunk delay cells taken out
# Each trunk branch feeds two partitions. A delay cell ahead of one scan pin
# alone came out 70 ps slower than its branch, so there are no legs for
# single partitions.
set branches {north {u_port0 u_port1} south {u_port2 u_port3}}
proc branch_of {port} {
  return [expr {$port in [dict get $::branches north] ? "north" : "south"}]
}

proc register_pins {net} {
  set pins {}
  foreach iterm [tree_sinks $net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Mean shift arrival over every fourth register of a list
proc mean_midpoint {pins corner} {
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index 4} {
    lappend times [midpoint [lindex $pins $index] $corner]
  }
  return [mean $times]
}

# Register arrivals of every group at each corner
proc group_arrivals {label} {
  set result [dict create]
  set noc_registers [register_pins [[[[ord::get_db_block] findInst u_noc_clock_mux.u_mux] findITerm Y] getNet]]
  set ring_registers [register_pins [[[[ord::get_db_block] findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]]
  foreach corner $::corners {
    dict set result $corner top_noc [mean_midpoint $noc_registers $corner]
    dict set result $corner top_ring [mean_midpoint $ring_registers $corner]
    foreach port $::ports {
      foreach pin $::clock_pins {
        dict set result $corner $port/$pin [expr {[midpoint $port/$pin $corner] + [dict get $::latency $corner $pin]}]
      }
    }
  }
  puts [format "%-8s %-6s %-8s %9s %9s %9s" $label corner group noc_clk ring_clk scan_clk]
  foreach corner $::corners {
    puts [format "%-8s %-6s %-8s %9.1f %9.1f" "" $corner top [dict get $result $corner top_noc] [dict get $result $corner top_ring]]
    foreach port $::ports {
      puts [format "%-8s %-6s %-8s %9.1f %9.1f %9.1f" "" $corner $port {*}[lmap pin $::clock_pins {dict get $result $corner $port/$pin}]]
    }
  }
  return $result
}

# Shift of every group under a plan at one corner, in the order top noc, top
# ring, and noc, ring and lane for each partition, before the gains
proc plan_shifts {plan corner} {
  set unit [dict get $::step $corner]
  set noc [dict get $plan noc]
  set ring [dict get $plan ring]
  set shifts [list [list top_noc [expr {($noc + [dict get $plan top_noc]) * $unit}]] \
    [list top_ring [expr {$ring * $unit}]]]
  foreach port $::ports {
    set branch [branch_of $port]
    lappend shifts \
      [list noc [expr {($noc + [dict get $plan noc_$branch]) * $unit}]] \
      [list ring [expr {($ring + [dict get $plan ring_$branch]) * $unit}]] \
      [list scan [expr {([dict get $plan scan_$branch] - [dict get $plan removed]) * $unit}]]
  }
  return $shifts
}

proc group_times {arrivals corner} {
  set times [list [dict get $arrivals $corner top_noc] [dict get $arrivals $corner top_ring]]
  foreach port $::ports {
    foreach pin $::clock_pins {
      lappend times [dict get $arrivals $corner $port/$pin]
    }
  }
  return $times
}

# Arrivals of every group under a plan, each shift scaled by the gain that
# the last round measured for its kind of group
set gain [dict create]
foreach corner $corners {
  foreach kind {top_noc top_ring noc ring scan} {
    dict set gain $corner $kind 1.0
  }
}
proc planned {arrivals plan corner} {
  set times {}
  foreach time [group_times $arrivals $corner] shift [plan_shifts $plan $corner] {
    lassign $shift kind value
    lappend times [expr {$time + [dict get $::gain $corner $kind] * $value}]
  }
  return $times
}

# Gains from what a round gave against what its plan predicted. A cell that
# leaves or joins a BUFx24 trunk moved the registers behind it about 1.4
# units.
proc measure_gains {before after plan} {
  foreach corner $::corners {
    set measured [dict create]
    set predicted [dict create]
    foreach old [group_times $before $corner] new [group_times $after $corner] shift [plan_shifts $plan $corner] {
      lassign $shift kind value
      if {abs($value) < 5.0} {
        continue
      }
      if {![dict exists $predicted $kind]} {
        dict set measured $kind 0.0
        dict set predicted $kind 0.0
      }
      dict set measured $kind [expr {[dict get $measured $kind] + $new - $old}]
      dict set predicted $kind [expr {[dict get $predicted $kind] + $value}]
    }
    dict for {kind value} $predicted {
      set ratio [expr {[dict get $measured $kind] / $value}]
      dict set ::gain $corner $kind [expr {min(2.0, max(0.5, $ratio))}]
      puts [format "gain of %s legs at the %s corner: %.2f" $kind $corner [dict get $::gain $corner $kind]]
    }
  }
}

# Worst spread over the corners, and the mean distance from each corner's
# mean, which lets a search move one group at a time
proc spread_of {arrivals plan} {
  set worst 0.0
  set distance 0.0
  foreach corner $::corners {
    set times [planned $arrivals $plan $corner]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    set middle [mean $times]
    foreach time $times {
      set distance [expr {$distance + abs($time - $middle) / [llength $times] / [llength $::corners]}]
    }
  }
  return [list $worst $distance]
}

proc cells_of {plan} {
  set cells 0
  dict for {leg count} $plan {
    if {$leg ne "removed"} {
      incr cells $count
    }
  }
  return $cells
}

# A descent one cell at a time on the worst spread, with the mean distance
# and half a picosecond a cell as tie-breakers
set limits {noc 6 ring 6 top_noc 4 noc_north 4 noc_south 4 ring_north 4 ring_south 4 scan_north 8 scan_south 8 removed 0}
proc plan_legs {arrivals removable} {
  dict set ::limits removed $removable
  set plan [dict map {leg limit} $::limits {string cat 0}]
  set score_of {{arrivals plan} {
    lassign [spread_of $arrivals $plan] worst distance
    expr {$worst + 0.2 * $distance + 0.5 * [cells_of $plan]}
  }}
  set score [apply $score_of $arrivals $plan]
  while {1} {
    set best ""
    dict for {leg limit} $::limits {
      foreach change {1 -1} {
        set count [expr {[dict get $plan $leg] + $change}]
        if {$count < 0 || $count > $limit} {
          continue
        }
        set trial [dict replace $plan $leg $count]
        set trial_score [apply $score_of $arrivals $trial]
        if {$trial_score < $score - 0.01} {
          set score $trial_score
          set best $trial
        }
      }
    }
    if {$best eq ""} {
      return $plan
    }
    set plan $best
  }
}

# Early leaves of the noc_clk tree
# The tree builder leaves a few leaves of the top's own noc_clk registers
# some 30 ps ahead of the rest, and the SRAM clock pins hung on the leaves
# after the tree come out late, so the skew over the top's registers read
# 84.6 ps at SS against 80. Every leaf that starts more than the target
# ahead of the latest sink gets one delay cell ahead of its driver. In shift
# the same tree carries scan_clk behind the test mux, so its arrivals differ
# from the functional ones by the mux's leg alone.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] ne "ncb_port"} {
        lappend sinks $iterm
      }
      continue
    }
    if {[$master isSequential] && ([$master findMTerm Q] ne "NULL" || [$master findMTerm QN] ne "NULL")} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

set noc_root [[[ord::get_db_block] findInst u_noc_clock_mux.u_mux] findITerm Y]
set leaves [dict create]
set noc_times {}
foreach iterm [tree_sinks [$noc_root getNet]] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set time [arrival $name]
  lappend noc_times $time
  set driver [driver_of $name]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $time
}
set latest_sink [tcl::mathfunc::max {*}$noc_times]
set noc_skew [expr {$latest_sink - [tcl::mathfunc::min {*}$noc_times]}]
set early_leaves {}
dict for {leaf times} $leaves {
  if {$latest_sink - [tcl::mathfunc::min {*}$times] > $::env(TREE_SKEW_TARGET)} {
    lappend early_leaves $leaf
  }
}
puts [format "noc_clk tree: %d sinks, skew %.1f ps; %d of %d leaves start more than %s ps ahead" \
  [llength $noc_times] $noc_skew [llength $early_leaves] [dict size $leaves] $::env(TREE_SKEW_TARGET)]

set block [ord::get_db_block]

proc pin_xy {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# Each new cell goes ahead of the last one on its leg, a few microns back
# along the way the clock comes.
proc add_chain {pins count label} {
  for {set index 0} {$index < $count} {incr index} {
    lassign [pin_xy [lindex $pins 0]] x y
    insert_buffer -load_pins $pins -buffer_cell $::delay_cell -location [list [expr {$x - 2.0}] $y] \
      -buffer_name ${label}_eco -net_name ${label}_eco -load_pins_on_diff_nets
    set pins [list [driver_input [lindex $pins 0]]]
  }
}

# The input on the noc test mux's output net that leads to a pin, and the
# other inputs there, which start the top's own noc_clk tree
set noc_net_name [get_full_name [get_nets -of_objects [exact_pin u_noc_clock_mux.u_mux/Y]]]
proc leg_input {pin} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set input [driver_input $pin]
    if {[get_full_name [get_nets -of_objects [exact_pin $input]]] eq $::noc_net_name} {
      return $input
    }
    set pin $input
  }
  error "no way from $pin back to the noc_clk test mux"
}
proc top_noc_inputs {} {
  set trunk [leg_input u_port0/noc_clk]
  set inputs {}
  foreach pin [get_pins -of_objects [get_nets $::noc_net_name] -filter "direction==input"] {
    if {[get_full_name $pin] ne $trunk} {
      lappend inputs [get_full_name $pin]
    }
  }
  if {[llength $inputs] == 0} {
    error "no tree of the top's own on the noc_clk test mux"
  }
  return $inputs
}

# Only the new cells move into legal sites.
proc place_new_cells {} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[string match *_eco* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Two rounds: the second plans from what the first one's cells gave on the
# extracted wires. Cells ahead of the BUFx24 trunk branches came out 39 ps
# at SS instead of the 25.5 ps of a cell on a plain leg.
set trunk_delays [lsort [lmap cell [get_cells -quiet scan_clk_trunk_delay*] {get_full_name $cell}]]
set none [dict map {leg limit} $limits {string cat 0}]
set arrivals [group_arrivals before]
set first_arrivals $arrivals
set rounds {}
set violations 0
for {set round 1} {$round <= 2} {incr round} {
  set plan [plan_legs $arrivals [llength $trunk_delays]]
  lassign [spread_of $arrivals $none] spread_now
  lassign [spread_of $arrivals $plan] spread_planned
  puts [format "round %d: spread %.1f ps now, %.1f ps planned, plan %s" $round $spread_now $spread_planned $plan]
  if {[cells_of $plan] == 0 && [dict get $plan removed] == 0 && ($round > 1 || [llength $early_leaves] == 0)} {
    lappend rounds [list $round $spread_now $spread_planned $plan]
    break
  }

  global_route -start_incremental
  set removed [lrange $trunk_delays 0 [expr {[dict get $plan removed] - 1}]]
  set trunk_delays [lrange $trunk_delays [dict get $plan removed] end]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  if {$round == 1} {
    foreach leaf $early_leaves {
      set inst [$block findInst $leaf]
      set clock_input [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
      add_chain [list $leaf/$clock_input] 1 noc_leaf
    }
  }
  add_chain [top_noc_inputs] [dict get $plan top_noc] top_noc_tree
  add_chain [list $noc_leg] [dict get $plan noc] noc_scan_leg
  add_chain [list $ring_leg] [dict get $plan ring] ring_scan_leg
  dict for {branch branch_ports} $branches {
    set first [lindex $branch_ports 0]
    add_chain [list [driver_input $first/noc_clk]] [dict get $plan noc_$branch] noc_trunk_$branch
    add_chain [list [driver_input $first/ring_clk]] [dict get $plan ring_$branch] ring_trunk_$branch
    add_chain [list [driver_input $first/scan_clk]] [dict get $plan scan_$branch] scan_trunk_$branch
  }
  place_new_cells

  global_route -end_incremental
  detailed_route -output_drc $report_dir/clock_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [count_route_violations $report_dir/clock_eco_drc.rpt]
  if {$violations > 0} {
    break
  }

  extract_parasitics -ext_model_file $rules -for_timing
  set previous $arrivals
  set arrivals [group_arrivals "round $round"]
  measure_gains $previous $arrivals $plan
  lappend rounds [list $round $spread_now $spread_planned $plan [lindex [spread_of $arrivals $none] 0]]
}

set noc_times_after [lmap iterm [tree_sinks [$noc_root getNet]] {
  arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
set noc_skew_after [expr {[tcl::mathfunc::max {*}$noc_times_after] - [tcl::mathfunc::min {*}$noc_times_after]}]

set report [open $report_dir/clock_eco.rpt w]
puts $report [format "delay cell %s, %.1f ps at SS, %.1f ps at FF" $delay_cell [dict get $step slow] [dict get $step fast]]
puts $report [format "noc_clk tree of the top, %d sinks: skew %.1f ps before, %.1f ps after, %d leaves delayed" \
  [llength $noc_times] $noc_skew $noc_skew_after [llength $early_leaves]]
puts $report ""
puts $report [format "%-6s %10s %10s %10s  %s" round "spread" planned reached "plan in delay cells"]
foreach entry $rounds {
  lassign $entry round spread_now spread_planned plan reached
  if {$reached eq ""} {
    set reached "-"
  } else {
    set reached [format %.1f $reached]
  }
  puts $report [format "%-6s %10.1f %10.1f %10s  %s" $round $spread_now $spread_planned $reached $plan]
}
puts $report ""
puts $report "Shift arrival of each group in ps, the partitions' with their latency behind the pin"
puts $report [format "%-8s %-6s %-8s %9s %9s %9s" stage corner group noc_clk ring_clk scan_clk]
foreach {label times} [list before $first_arrivals after $arrivals] {
  foreach corner $corners {
    puts $report [format "%-8s %-6s %-8s %9.1f %9.1f" $label $corner top \
      [dict get $times $corner top_noc] [dict get $times $corner top_ring]]
    foreach port $ports {
      puts $report [format "%-8s %-6s %-8s %9.1f %9.1f %9.1f" $label $corner $port \
        {*}[lmap pin $clock_pins {dict get $times $corner $port/$pin}]]
    }
  }
}
close $report

save_checkpoint 14_eco
if {$violations > 0} {
  error "$violations routing violations left after the clock ECO, see $report_dir/clock_eco_drc.rpt"
}
