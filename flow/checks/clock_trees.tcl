# Clock insertion and skew of one level, mode and corner on the extracted layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_roots.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DEF)
set parasitics $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
open_report $::env(CHECK_REPORT) "$level, clock trees in $mode mode at the $corner corner, $layout"

read_layout $layout
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A run without parasitics would time ideal wires, so it fails here.
if {![file exists $parasitics]} {
  result "parasitics read" 1 [list "no SPEF $parasitics"]
  close_report "clock tree"
}
read_spef $parasitics

# Drivers that the extraction left out are faults where they drive a load.
# An output with no net, such as a full adder's unused carry, has nothing to
# extract.
proc drives_a_load {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL"}]
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getIoType] eq "INPUT"} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  result "parasitics read" 1 [list "no annotation summary: [string range [string trim $text] 0 200]"]
} else {
  set faults {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[drives_a_load $name]} {
      lappend faults $name
    }
  }
  note "$unannotated drivers without parasitics, of which [llength $faults] drive a load"
  result "parasitics on every driver with a load" [llength $faults] $faults
}

# The clock switch's release flops drive the data input of its AND gates. The
# flow disables that arc before timing, or their data edge counts as a late
# clock arrival at every lane register, and the same is done here.
if {[info exists ::env(CLOCK_DATA_PINS)]} {
  foreach pin $::env(CLOCK_DATA_PINS) {
    set_disable_timing [get_pins $pin]
  }
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Targets in ps, set after the SDC, whose own variables share this scope
set skew_limit 80.0
set lane_insertion_limit 420.0
set lane_clock_names {lane_clk p?_lane_clk}
if {$mode eq "shift"} {
  set expected_clocks {scan_clk}
} elseif {$level eq "ncb_port"} {
  set expected_clocks {lane_clk noc_clk ring_clk}
} else {
  set expected_clocks {noc_clk ring_clk}
}

# Arrival of the active edge at a register's clock pin, early and late, from
# the clock's source port. A register on the clock's falling edge is either
# a falling-edge flop (DFFL, SDFL), whose pin falls, or a rising-edge flop
# behind an inverter, whose pin rises.
proc clock_arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} [get_name $clock] $mark]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$edge eq "rise" || ![regexp {^S?DFFL} $master]} {
    set values [list $rise_early $rise_late]
  } else {
    set values [list $fall_early $fall_late]
  }
  if {![string is double -strict [lindex $values 0]] || ![string is double -strict [lindex $values 1]]} {
    return {}
  }
  # Times count from the clock's own edge, half a period in for a fall, since
  # every clock of the design has an even duty cycle.
  set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
  return [lmap value $values {expr {$value - $edge_time}}]
}

# Insertion is the latest arrival over a group of registers, and skew the
# spread of their late arrivals. The late arrivals carry the late derate, so
# early and late are never mixed in one skew figure.
proc spread {arrivals} {
  set late [lmap pair $arrivals {lindex $pair 1}]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  return [list [llength $late] $low $high [expr {$high - $low}]]
}

# A generated clock's registers also count as its master's, so a register
# listed under a clock that never arrives there is passed over. Only a
# register that no clock reaches is a fault. The clock pins of a partition
# belong to the partition's own trees and are left out.
set measured [dict create]
set reached [dict create]
set kinds [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set kind [cell_kind [[$iterm getInst] getMaster]]
      set pin_name [get_full_name $pin]
      dict set kinds $pin_name $kind
      if {$kind eq "partition"} {
        continue
      }
      set arrival [clock_arrival $pin $clock $edge]
      if {[llength $arrival] == 0} {
        dict incr reached $pin_name 0
        continue
      }
      dict set reached $pin_name 1
      dict lappend measured $name [list $iterm {*}$arrival]
    }
  }
}
set counts [dict create logic 0 macro 0 partition 0]
foreach kind [dict values $kinds] {
  dict incr counts $kind
}
note [format "register clock pins: %d of cells, %d of SRAMs; %d of partitions left out" \
  [dict get $counts logic] [dict get $counts macro] [dict get $counts partition]]
set unread [dict keys [dict filter $reached value 0]]
result "an arrival at every register clock pin" [llength $unread] $unread

foreach name $expected_clocks {
  if {![dict exists $measured $name]} {
    result "$name reaches registers" 1 [list "no register of $name at this level"]
  }
}

if {$mode ne "shift"} {
  note "late arrival at the register clock pins, ps"
  note [format "%-14s %9s %9s %9s %9s" clock registers min max skew]
  dict for {name entries} $measured {
    lassign [spread [lmap entry $entries {lrange $entry 1 2}]] count low high skew
    note [format "%-14s %9d %9.1f %9.1f %9.1f" $name $count $low $high $skew]
    result [format "%s skew %.1f ps, limit %.0f" $name $skew $skew_limit] \
      [expr {$skew > $skew_limit}] [list [format "late arrivals from %.1f to %.1f ps" $low $high]]
    if {[matches_any $name $lane_clock_names]} {
      result [format "%s insertion %.1f ps through the switch, limit %.0f" $name $high $lane_insertion_limit] \
        [expr {$high > $lane_insertion_limit}] [list [format "latest arrival %.1f ps" $high]]
    }
  }
} else {
  # In shift scan_clk runs through every tree at once. Each tree's spread is
  # judged here against the 80 ps. The spread over all trees of a partition
  # depends on when the top's trees reach its pins, so the whole domain is
  # judged in flat timing.
  set trees [dict create]
  dict for {name entries} $measured {
    foreach entry $entries {
      set roots [net_roots [[lindex $entry 0] getNet]]
      dict lappend trees "$name from [join $roots {, }]" [lrange $entry 1 2]
    }
  }
  note "late arrival at the register clock pins, ps, by the ports that each tree starts from"
  note [format "%-56s %9s %9s %9s %9s" tree registers min max skew]
  dict for {tree arrivals} $trees {
    lassign [spread $arrivals] count low high skew
    note [format "%-56s %9d %9.1f %9.1f %9.1f" $tree $count $low $high $skew]
    result [format "%s: skew %.1f ps, limit %.0f" $tree $skew $skew_limit] \
      [expr {$skew > $skew_limit}] [list [format "late arrivals from %.1f to %.1f ps" $low $high]]
  }
  if {[dict size $trees] > 0} {
    lassign [spread [concat {*}[dict values $trees]]] count low high skew
    note [format "%-56s %9d %9.1f %9.1f %9.1f" "all trees" $count $low $high $skew]
  }
}

note "not judged here: noc_clk insertion (600 ps) and skew across levels (100 ps),"
note "which need the flat timing of both levels"
close_report "clock tree"
