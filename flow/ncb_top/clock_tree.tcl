# Top clock tree: registers and partitions on one tree per clock, SRAM clock
# gates hung on the register tree afterwards

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
load_corner_checkpoint 7_detail_place {slow fast}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

set block [ord::get_db_block]

# Lane port buffers in the edge space
source $::env(FLOW_DIR)/ncb_top/lane_buffers.tcl

keep_port_buffers

# Clock roots
# Both test muxes are moved beside the noc_clk port in the middle of the
# west edge, so that each tree and trunk starts half way along the die and
# the two scan legs match. Left to the placer, the noc mux went to the east
# side near the scan_clk port, and every noc register paid for the way back.
# The ring mux beside its port at the north put the southern partitions'
# ring registers 250 ps behind the northern ones.
set core [$block getCoreArea]
set box [[$block findBTerm noc_clk] getBBox]
set root_y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [dbu 1.0])}]
set root_x [$core xMin]
foreach {mux offset} {u_noc_clock_mux.u_mux 0.0 u_ring_clock_mux.u_mux 1.0} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no clock mux $mux"
  }
  $inst setLocation $root_x [expr {$root_y + [dbu $offset]}]
}
detailed_placement

# A flop's clock pin; clock gates are sequential too, but sit higher up the
# tree, and have no Q or QN.
proc is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || ![$master isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    return 0
  }
  return [expr {[$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL"}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

# SRAM clock gates beside their macros
# Each SRAM clock pin has a clock gate of its own in the SRAM wrapper. The
# gate goes just outside the halo in front of the pin and is sized to drive
# the pin, which loads it like some 60 flops.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "no cell $::env(SRAM_CLOCK_GATE)"
}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ncb_port"} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin_name $::env(SRAM_CLOCK_PINS) {
    if {[$master findMTerm $pin_name] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    set gate ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin_name is not driven by a clock gate"
    }
    $gate swapMaster $gate_master
    lassign [pin_location [$inst findITerm $pin_name]] x y
    set clearance [dbu [expr {$::env(MACRO_HALO) + 0.5}]]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set x [expr {[$macro_box xMin] - $clearance - [$gate_master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $clearance}]
    }
    $gate setLocation $x $y
    lappend gates $gate
  }
}
detailed_placement

# SRAM clock gates off the tree
# Left in the tree, the gates would be clocked level with the registers and
# their macros one gate delay later, and hold repair would pad every SRAM
# input. Each gate's clock pin is taken off its net here and joined after
# the tree near the register that shared it and lies closest.
set hung {}
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  set registers {}
  foreach load [[$iterm getNet] getITerms] {
    if {[is_register $load]} {
      lappend registers $load
    }
  }
  if {[llength $registers] == 0} {
    error "no register shares the clock of [$gate getName]"
  }
  lappend hung [list $iterm $registers]
  $iterm disconnect
}
puts "SRAM clock gates taken off the tree: [llength $hung]"

# Lane clocks stay plain wires
# Each lane clock port faces its partition's pin 3 um away, and the
# partition's own tree starts at its edge. A buffer of the top's would have
# to go outside the full port strip, far from both.
set direct {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ncb_port"} {
    continue
  }
  foreach pin_name {lane_clk_a lane_clk_b} {
    set iterm [$inst findITerm $pin_name]
    lappend direct [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Partition clock pins off the tree
# The tree builder reaches a partition's pin through as many levels as a
# register, and then delays every top register to the partition's own
# latency on top of that, about 750 ps for noc_clk. The partitions' noc_clk,
# ring_clk and scan_clk pins get short trunks of their own instead, timed
# after the tree.
set trunk_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ncb_port"} {
    foreach pin_name {noc_clk ring_clk scan_clk} {
      set iterm [$inst findITerm $pin_name]
      dict lappend trunk_pins $pin_name [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# Clock nets are estimated on the layer that they will be routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# The partitions' clock pins are sinks with their own insertion delay, which
# their timing views give, so the tree reaches them that much earlier than
# the top's registers.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}[tree_skew_options $::env(CTS_MAX_SKEW)]

# SRAM clock gates onto the register tree
# A gate's macro pin lands one gate delay behind the net that clocks the
# gate, some 60 ps at SS. Each gate is tried on the leaf net of the nearest
# register and on the nets one and two buffers up, and stays where its
# macro pin lands closest to the registers that drive that pin's inputs.
# A higher tap clocks the gate earlier, and the replay bank's enable ends
# the top's deepest logic cone, so two buffers up is taken only where the
# enable keeps SRAM_GATE_ENABLE_SLACK of setup. On the leaf the replay
# banks' write data needed 2,662 hold buffers.
set_case_analysis 0 [get_ports test_mode]

proc tree_up {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

# Clock pins of the registers behind a macro clock pin's inputs: every input
# for clk, the write or the read side alone for wclk and rclk.
proc input_registers {macro_pin} {
  lassign [split $macro_pin /] inst_name clock_name
  set side [expr {$clock_name eq "clk" ? "" : [string index $clock_name 0]}]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ne $clock_name && ![string match *clk $name] && [string match ${side}* $name]} {
      lappend inputs $pin
    }
  }
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend clocks [get_full_name $pin]
    }
  }
  return [lsort -unique $clocks]
}

set choices {}
foreach entry $hung {
  lassign $entry iterm registers
  lassign [pin_location $iterm] x y
  set nearest ""
  set best 0
  foreach register $registers {
    lassign [pin_location $register] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set candidates [list [$nearest getNet]]
  for {set level 1} {$level <= 2} {incr level} {
    set up [tree_up [lindex $candidates end]]
    if {$up eq ""} {
      break
    }
    lappend candidates $up
  }
  set macro_pins {}
  foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend macro_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  set sources [concat {*}[lmap pin $macro_pins {input_registers $pin}]]
  if {[llength $sources] == 0} {
    error "no register drives the inputs behind [[$iterm getInst] getName]"
  }
  lappend choices [list $iterm $candidates $sources $macro_pins]
}

# Offset of each macro pin from the mean arrival at its input registers,
# and the setup slack at its gate's enable, with every gate on its candidate
# of the given level or the highest that it has
proc gate_timing {choices level} {
  foreach choice $choices {
    set candidates [lindex $choice 1]
    [lindex $choice 0] connect [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
  }
  estimate_parasitics -placement
  set result {}
  foreach choice $choices {
    lassign $choice iterm candidates sources pins
    set target [mean [lmap pin $sources {get_property [get_pins $pin] arrival_max_rise}]]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    set enable [get_property [get_pins [[$iterm getInst] getName]/ENA] slack_max]
    lappend result [list [expr {$latest - $target}] $enable]
    $iterm disconnect
  }
  return $result
}

set timing [lmap level {0 1 2} {gate_timing $choices $level}]
for {set gate 0} {$gate < [llength $choices]} {incr gate} {
  set candidates [lindex $choices $gate 1]
  set level 0
  set text {}
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [lindex $timing $index $gate] offset enable
    lappend text [format "%.1f ps (enable %.1f)" $offset $enable]
    if {($index < 2 || $enable >= $::env(SRAM_GATE_ENABLE_SLACK)) && abs($offset) < abs([lindex $timing $level $gate 0])} {
      set level $index
    }
  }
  set iterm [lindex $choices $gate 0]
  $iterm connect [lindex $candidates $level]
  puts [format "%s on %s, level %d: %s from its input registers on the leaf and up" \
    [[$iterm getInst] getName] [[lindex $candidates $level] getName] $level [join $text {, }]]
}
unset_case_analysis [get_ports test_mode]

foreach entry $direct {
  lassign $entry iterm net
  $iterm connect $net
}

# Trunks into the partitions
# Each clock's four partition pins get a trunk: a root buffer beside the
# clock's source and one buffer north and one south, each feeding two
# partitions. Delay buffers then go ahead of a trunk, of a tree or of a test
# mux's scan leg until the registers behind them meet, in this order:
#   noc_clk: partition registers with the top's, in the functional modes
#   ring_clk: the same
#   scan_clk: the top's ring registers with its noc registers, in shift
#   scan_clk: the partitions' lane registers with the top's noc registers
# Shift mode runs every tree from scan_clk, and a functional crossing
# becomes a hold check there, so the trees must meet in shift too. Inside
# each partition, the noc, ring and lane registers then meet as well: with
# the top's ring tree left 200 ps behind its noc tree in shift, flat timing
# read 3,250 hold misses inside the partitions. A partition's own latency
# behind each pin comes from its timing view.

proc view_latency {pin_name} {
  set view [lindex $::env(BLOCK_LIB_FILES) 0]
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin_name)" $text]
  }
  set text [string range $text $start end]
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+),}
  if {$start < 0 || ![regexp $pattern $text -> latency]} {
    error "no max_clock_tree_path of $pin_name in $view"
  }
  return $latency
}

proc pin_xy {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# input pin of the buffer that drives the net of a pin
proc driver_input {name} {
  foreach iterm [[[[ord::get_db_block] findITerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/A"
    }
  }
  error "no driver on the net of $name"
}

# input pins on a net, from the name of its driver's output
proc net_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $inputs
}

# The top's register clock pins of one clock, found with the test muxes on
# the functional clocks
proc top_registers {clock} {
  set_case_analysis 0 [get_ports test_mode]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ncb_port"} {
      continue
    }
    if {[lsearch [lmap each [get_property $pin clocks] {get_name $each}] $clock] >= 0} {
      lappend pins [get_full_name $pin]
    }
  }
  unset_case_analysis [get_ports test_mode]
  return $pins
}

# Arrivals at SS with test_mode at the given value: the mean over the pins
# of each group named top_*, and for groups named partition_* the latest pin
# plus the partition's latency behind that pin.
proc arrivals {test_mode groups} {
  set_case_analysis $test_mode [get_ports test_mode]
  estimate_parasitics -placement
  set result [dict create]
  dict for {name pins} $groups {
    set times {}
    foreach pin $pins {
      set time [get_property [get_pins $pin] arrival_max_rise]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      error "no arrival at the pins of $name"
    }
    if {[string match top_* $name]} {
      dict set result $name [mean $times]
    } else {
      dict set result $name [expr {[tcl::mathfunc::max {*}$times] + [view_latency [lindex [split [lindex $pins 0] /] end]]}]
    }
  }
  unset_case_analysis [get_ports test_mode]
  return $result
}

# One buffer ahead of the given pins, which may lie on different nets; the
# new buffer's input is returned.
proc add_delay {pins label} {
  lassign [pin_xy [lindex $pins 0]] x y
  insert_buffer -load_pins $pins -buffer_cell $::env(CTS_DELAY_BUFFER) -location [list [expr {$x - 2.0}] $y] \
    -buffer_name ${label}_delay -net_name ${label}_delay -load_pins_on_diff_nets
  return [list [driver_input [lindex $pins 0]]]
}

# Delay buffers ahead of the early side until two groups meet. early_a and
# early_b name the variables that hold the pins ahead of which a buffer
# goes when side a or side b is the early one.
proc balance {label test_mode group_a group_b early_a early_b} {
  upvar #0 $early_a pins_a
  upvar #0 $early_b pins_b
  set groups [dict create $group_a $::groups($group_a) $group_b $::groups($group_b)]
  set last_side ""
  for {set step 0} {1} {incr step} {
    set times [arrivals $test_mode $groups]
    set a [dict get $times $group_a]
    set b [dict get $times $group_b]
    puts [format "%s, step %d: %s %.1f ps, %s %.1f ps" $label $step $group_a $a $group_b $b]
    set side [expr {$a < $b ? "a" : "b"}]
    # A step that crosses over the target is the closest that one buffer gets.
    if {abs($a - $b) <= $::env(CTS_TRUNK_TOLERANCE) || ($last_side ne "" && $side ne $last_side)} {
      return
    }
    if {$step >= 20} {
      error "$label: the trees do not meet after 20 delay buffers"
    }
    set last_side $side
    set name [string map {" " _} $label]
    if {$side eq "a"} {
      set pins_a [add_delay $pins_a $name]
    } else {
      set pins_b [add_delay $pins_b $name]
    }
    detailed_placement
  }
}

# A trunk from the net of the source pin to the four partition pins, with
# its root beside the given mux; the trunk's input is returned.
proc build_trunk {pin_name source_net label root_mux} {
  set block [ord::get_db_block]
  foreach entry [dict get $::trunk_pins $pin_name] {
    lassign $entry iterm net
    $iterm connect $source_net
  }
  set west [microns [[[$block findInst u_port0] getBBox] xMin]]
  set branch_x [expr {$west - 4.0}]
  foreach {side first second} {north u_port0 u_port1 south u_port2 u_port3} {
    lassign [pin_xy $first/$pin_name] x1 y1
    lassign [pin_xy $second/$pin_name] x2 y2
    insert_buffer -load_pins [list $first/$pin_name $second/$pin_name] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -location [list $branch_x [expr {($y1 + $y2) / 2}]] -buffer_name ${label}_$side -net_name ${label}_$side
  }
  set branches [list [driver_input u_port0/$pin_name] [driver_input u_port2/$pin_name]]
  # The scan_clk port is at the north edge, and a root there left the
  # southern partitions 94 ps behind the northern ones.
  lassign [pin_xy $root_mux/Y] source_x source_y
  insert_buffer -load_pins $branches -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list [expr {$source_x + 8.0}] $source_y] -buffer_name ${label}_root -net_name ${label}_root
  return [list [driver_input [lindex $branches 0]]]
}

set noc_net [[[$block findInst u_noc_clock_mux.u_mux] findITerm Y] getNet]
set ring_net [[[$block findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]
set noc_tree [net_inputs $noc_net]
set ring_tree [net_inputs $ring_net]
set noc_trunk [build_trunk noc_clk $noc_net noc_trunk u_noc_clock_mux.u_mux]
set ring_trunk [build_trunk ring_clk $ring_net ring_trunk u_ring_clock_mux.u_mux]
# The scan trunk starts from the net of the noc_clk test mux's scan leg, so
# that in shift all three pins of a partition share the way from the
# scan_clk port to the muxes. Paths between the partition's trees then count
# the 5% OCV only over the trunks behind that point; from the port itself,
# flat timing read some 35 ps more of it.
set scan_leg_net [[[$block findInst u_noc_clock_mux.u_mux] findITerm B1] getNet]
set scan_trunk [build_trunk scan_clk $scan_leg_net scan_trunk u_noc_clock_mux.u_mux]
set noc_scan_leg [list u_noc_clock_mux.u_mux/B1]
set ring_scan_leg [list u_ring_clock_mux.u_mux/B1]
detailed_placement

array set groups [list \
  top_noc [top_registers noc_clk] \
  top_ring [top_registers ring_clk] \
  partition_noc [lmap port {0 1 2 3} {string cat u_port$port/noc_clk}] \
  partition_ring [lmap port {0 1 2 3} {string cat u_port$port/ring_clk}] \
  partition_scan [lmap port {0 1 2 3} {string cat u_port$port/scan_clk}]]

balance "noc_clk trunk" 0 partition_noc top_noc noc_trunk noc_tree
balance "ring_clk trunk" 0 partition_ring top_ring ring_trunk ring_tree
balance "scan_clk into the ring tree" 1 top_ring top_noc ring_scan_leg noc_scan_leg
set both_scan_legs [concat $noc_scan_leg $ring_scan_leg]
balance "scan_clk trunk" 1 partition_scan top_noc scan_trunk both_scan_legs

source $::env(FLOW_DIR)/scripts/scan_restitch.tcl

detailed_placement
check_placement -verbose

report_cts -out_file $report_dir/clock_tree.rpt
save_checkpoint 8_clock_tree
