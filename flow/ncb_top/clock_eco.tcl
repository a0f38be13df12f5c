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

proc pin_arrivals {label} {
  set result [dict create]
  puts [format "%-8s %-6s %-8s %9s %9s %9s" $label corner partition noc_clk ring_clk scan_clk]
  foreach corner $::corners {
    foreach port $::ports {
      set times [lmap pin $::clock_pins {midpoint $port/$pin $corner}]
      dict set result $corner $port $times
      puts [format "%-8s %-6s %-8s %9.1f %9.1f %9.1f" "" $corner $port {*}$times]
    }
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
set before [pin_arrivals before]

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

# Register arrival behind each pin, and the worst spread over the partitions
# and corners for a plan of steps: the noc leg and the ring leg of the test
# muxes, the ring trunk's north or south branch, the scan trunk's north and
# south branches, and scan trunk delay cells removed. Each trunk branch feeds
# two partitions. The ring branches carry ring_clk in every mode, and a step
# there only evens the two halves of the die, which sat 40 ps apart on the
# routed layout. A delay cell ahead of one scan pin alone came out 70 ps
# slower than its branch, so there are no steps for single partitions.
set branches {north {u_port0 u_port1} south {u_port2 u_port3}}
set trunk_delays [lsort [lmap cell [get_cells -quiet scan_clk_trunk_delay*] {get_full_name $cell}]]
proc branch_of {port} {
  return [expr {$port in [dict get $::branches north] ? "north" : "south"}]
}

proc spread_of {plan {arrivals ""}} {
  if {$arrivals eq ""} {
    set arrivals $::before
  }
  set worst 0.0
  foreach corner $::corners {
    set unit [dict get $::step $corner]
    foreach port $::ports {
      lassign [dict get $arrivals $corner $port] noc_pin ring_pin scan_pin
      set branch [branch_of $port]
      set noc [expr {[dict get $plan noc] * $unit}]
      set ring [expr {([dict get $plan ring] + [dict get $plan ring_$branch]) * $unit}]
      set scan [expr {([dict get $plan scan_$branch] - [dict get $plan removed]) * $unit}]
      set times [list \
        [expr {$noc_pin + [dict get $::latency $corner noc_clk] + $noc}] \
        [expr {$ring_pin + [dict get $::latency $corner ring_clk] + $ring}] \
        [expr {$scan_pin + [dict get $::latency $corner scan_clk] + $scan}]]
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
  }
  return $worst
}

set none [dict create noc 0 ring 0 ring_north 0 ring_south 0 scan_north 0 scan_south 0 removed 0]
set plan $none
set best_spread [spread_of $none]
set best_cells 0
for {set removed 0} {$removed <= [llength $trunk_delays]} {incr removed} {
  for {set noc 0} {$noc <= 6} {incr noc} {
    for {set ring 0} {$ring <= 6} {incr ring} {
      for {set ring_offset -3} {$ring_offset <= 3} {incr ring_offset} {
        for {set north 0} {$north <= 8} {incr north} {
          for {set south 0} {$south <= 8} {incr south} {
            set trial [dict create noc $noc ring $ring ring_north [expr {max(0, $ring_offset)}] \
              ring_south [expr {max(0, -$ring_offset)}] scan_north $north scan_south $south removed $removed]
            set spread [spread_of $trial]
            set cells [expr {$noc + $ring + abs($ring_offset) + $north + $south}]
            if {$spread < $best_spread - 1.0 || ($spread < $best_spread + 1.0 && $cells < $best_cells)} {
              set plan $trial
              set best_spread $spread
              set best_cells $cells
            }
          }
        }
      }
    }
  }
}
set removed [lrange $trunk_delays 0 [expr {[dict get $plan removed] - 1}]]
set spread_before [spread_of $none]
puts [format "register spread over partitions and corners: %.1f ps now, %.1f ps planned" $spread_before $best_spread]
puts "plan: $plan"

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
add_chain $noc_leg [dict get $plan noc] noc_scan_leg
add_chain $ring_leg [dict get $plan ring] ring_scan_leg
dict for {branch branch_ports} $branches {
  set first [lindex $branch_ports 0]
  add_chain [driver_input $first/ring_clk] [dict get $plan ring_$branch] ring_trunk_$branch
  add_chain [driver_input $first/scan_clk] [dict get $plan scan_$branch] scan_trunk_$branch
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
puts $report [format "delay cell %s, %.1f ps at SS, %.1f ps at FF" $delay_cell [dict get $step slow] [dict get $step fast]]
puts $report [format "register spread in shift over partitions and corners: %.1f ps before, %.1f ps planned" $spread_before $best_spread]
puts $report "plan in delay cells: $plan"
puts $report [format "noc_clk tree of the top, %d sinks: skew %.1f ps before, %.1f ps after, %d leaves delayed" \
  [llength $noc_times] $noc_skew $noc_skew_after [llength $early_leaves]]
puts $report ""
puts $report [format "register spread in shift after the ECO: %.1f ps" [spread_of $none $after]]
puts $report ""
puts $report [format "%-8s %-6s %-8s %9s %9s %9s %12s" stage corner partition noc_clk ring_clk scan_clk "spread, ps"]
foreach {label times} [list before $before after $after] {
  dict for {corner by_port} $times {
    dict for {port values} $by_port {
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      puts $report [format "%-8s %-6s %-8s %9.1f %9.1f %9.1f %12.1f" $label $corner $port {*}$values $spread]
    }
  }
}
close $report

set violations [count_route_violations $report_dir/clock_eco_drc.rpt]
save_checkpoint 14_eco
if {$violations > 0} {
  error "$violations routing violations left after the clock ECO, see $report_dir/clock_eco_drc.rpt"
}
