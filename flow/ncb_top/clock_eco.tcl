# Clock ECO: the partitions' clock pins meet in shift, on the extracted layout

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corners {slow}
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
# tree. The partition's own sign-off times shift with all three pins on one
# edge, and repairs its hold for that. The clock tree stage balances the legs
# on placement estimates, which missed by up to 130 ps: the scan pins came
# 100 to 130 ps after the noc pins on the routed layout. Here the legs are
# matched again on extracted wires. Only shift-only legs change: the scan
# inputs of the two test muxes and the scan trunk.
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_arrivals {label} {
  set result [dict create]
  puts [format "%-8s %-8s %9s %9s %9s" $label partition noc_clk ring_clk scan_clk]
  foreach port {0 1 2 3} {
    set times [lmap pin {noc_clk ring_clk scan_clk} {arrival u_port$port/$pin}]
    dict set result u_port$port $times
    puts [format "%-8s %-8s %9.1f %9.1f %9.1f" "" u_port$port {*}$times]
  }
  return $result
}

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

# The shift constraints, read once the wires are extracted, so that the mean
# arrival behind them is the extracted one
extract_parasitics -ext_model_file $rules -for_timing
read_built_constraints [file join [file dirname $::env(SDC_FILE)] shift.sdc]
set before [pin_arrivals before]

# Delay of one delay cell on a clock leg, read from the chains that the tree
# stage built ahead of the noc_clk test mux
set samples {}
foreach cell [get_cells -quiet *_delay*] {
  if {[get_property $cell ref_name] ne $delay_cell} {
    continue
  }
  set name [get_full_name $cell]
  set rise_in [get_property [get_pins $name/A] arrival_max_rise]
  set rise_out [get_property [get_pins $name/Y] arrival_max_rise]
  if {$rise_in ne "" && $rise_out ne ""} {
    lappend samples [expr {$rise_out - $rise_in}]
  }
}
if {[llength $samples] == 0} {
  error "no delay cell on a clock leg to measure"
}
set step [mean $samples]
puts [format "delay cell %s: %.1f ps at SS, mean of %d" $delay_cell $step [llength $samples]]

# Steps of the delay cell that come closest to a difference
proc steps_for {difference} {
  return [expr {max(0, int(round($difference / $::step)))}]
}

# ring_clk against noc_clk, by the mean over the four partitions
set noc_times [lmap port {0 1 2 3} {lindex [dict get $before u_port$port] 0}]
set ring_times [lmap port {0 1 2 3} {lindex [dict get $before u_port$port] 1}]
set ring_late [expr {[mean $ring_times] - [mean $noc_times]}]
set ring_steps [steps_for [expr {-$ring_late}]]
set noc_steps [steps_for $ring_late]

# scan_clk against the other two, per branch of the scan trunk. The scan
# pins sit on the partitions' north edges, and a delay cell ahead of one pin
# alone came out 70 ps slower than its branch, so the two partitions of a
# branch share its correction and may differ by some 20 ps.
set scan_branches {north {u_port0 u_port1} south {u_port2 u_port3}}
set lateness [dict create]
dict for {branch ports} $scan_branches {
  set differences {}
  foreach port $ports {
    lassign [dict get $before $port] noc ring scan
    set target [expr {($noc + $noc_steps * $step + $ring + $ring_steps * $step) / 2.0}]
    lappend differences [expr {$scan - $target}]
  }
  dict set lateness $branch [mean $differences]
}
set latest [tcl::mathfunc::max {*}[dict values $lateness]]

# A scan trunk that comes late first loses the delay cells that the tree stage
# put ahead of it, then both test mux legs wait for it. A branch that is then
# early gets delay cells ahead of its buffer.
set trunk_delays [lsort [lmap cell [get_cells -quiet scan_clk_trunk_delay*] {get_full_name $cell}]]
set removed {}
if {$latest > $step / 2.0} {
  set count [expr {min([llength $trunk_delays], [steps_for $latest])}]
  set removed [lrange $trunk_delays 0 [expr {$count - 1}]]
}
set remaining [expr {$latest - [llength $removed] * $step}]
set both_steps [steps_for $remaining]
incr noc_steps $both_steps
incr ring_steps $both_steps

set branch_steps [dict create]
dict for {branch late} $lateness {
  set early [expr {[llength $removed] * $step + $both_steps * $step - $late}]
  dict set branch_steps $branch [steps_for $early]
}

puts [format "ring_clk %.1f ps behind noc_clk, scan_clk %.1f ps behind on the latest branch" $ring_late $latest]
puts "plan: remove [llength $removed] scan trunk delay cells; add $noc_steps on the noc_clk scan leg,\
  $ring_steps on the ring_clk scan leg, [dict get $branch_steps north] on the north scan branch,\
  [dict get $branch_steps south] on the south one"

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

global_route -start_incremental

set block [ord::get_db_block]
set touched {}
if {[llength $removed] > 0} {
  foreach name $removed {
    lappend touched [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  }
  remove_buffers {*}$removed
}

proc pin_xy {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# Each new cell goes ahead of the last one on its leg, a few microns back
# along the way the clock comes.
proc add_chain {pin count label} {
  for {set index 0} {$index < $count} {incr index} {
    lassign [pin_xy $pin] x y
    insert_buffer -load_pins [list $pin] -buffer_cell $::delay_cell -location [list [expr {$x - 2.0}] $y] \
      -buffer_name ${label}_eco -net_name ${label}_eco
    set pin [driver_input $pin]
  }
  return $pin
}

foreach leaf $early_leaves {
  set inst [$block findInst $leaf]
  set clock_input [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
  add_chain $leaf/$clock_input 1 noc_leaf
}
add_chain $noc_leg $noc_steps noc_scan_leg
add_chain $ring_leg $ring_steps ring_scan_leg
dict for {branch count} $branch_steps {
  add_chain [driver_input [lindex [dict get $scan_branches $branch] 0]/scan_clk] $count scan_trunk_$branch
}

# Only the new cells move into legal sites.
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

global_route -end_incremental
detailed_route -output_drc $report_dir/clock_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

extract_parasitics -ext_model_file $rules -for_timing
set after [pin_arrivals after]
set noc_times_after [lmap iterm [tree_sinks [$noc_root getNet]] {
  arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
set noc_skew_after [expr {[tcl::mathfunc::max {*}$noc_times_after] - [tcl::mathfunc::min {*}$noc_times_after]}]

set report [open $report_dir/clock_eco.rpt w]
puts $report [format "delay cell %s, %.1f ps at SS" $delay_cell $step]
puts $report "removed from the scan trunk: [llength $removed]; added: noc_clk scan leg $noc_steps,\
  ring_clk scan leg $ring_steps, north scan branch [dict get $branch_steps north], south [dict get $branch_steps south]"
puts $report [format "noc_clk tree of the top, %d sinks: skew %.1f ps before, %.1f ps after, %d leaves delayed" \
  [llength $noc_times] $noc_skew $noc_skew_after [llength $early_leaves]]
puts $report ""
puts $report [format "%-8s %-8s %9s %9s %9s %12s" stage partition noc_clk ring_clk scan_clk "spread, ps"]
foreach {label times} [list before $before after $after] {
  dict for {port values} $times {
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts $report [format "%-8s %-8s %9.1f %9.1f %9.1f %12.1f" $label $port {*}$values $spread]
  }
}
close $report

set violations [count_route_violations $report_dir/clock_eco_drc.rpt]
save_checkpoint 14_eco
if {$violations > 0} {
  error "$violations routing violations left after the clock ECO, see $report_dir/clock_eco_drc.rpt"
}
