# Scan stitch by location

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/clock_roots.tcl
load_checkpoint 5_global_place

set block [ord::get_db_block]

# clock domain of each scan flop
set scan_masters {}
foreach pair $::env(SCAN_SWAP_CELLS) {
  lappend scan_masters [lindex [split $pair :] 1]_*
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {[matches_any [[$inst getMaster] getName] $scan_masters]} {
    dict lappend flops [clock_domain $inst] $inst
  }
}

# Order of one chain: rows of 2.16 um from north to south, running east and
# west in turn. Negative-edge flops go first, because a rising-edge flop
# behind one takes its bit half a cycle later, while the opposite order would
# pass a bit through both flops in one cycle.
proc chain_order {insts} {
  set falling {}
  set rising {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-int([microns $y] / 2.16)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    set entry [list $row $key [$inst getName] $inst]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
  set order {}
  foreach entry [concat [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $falling]]] \
                        [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $rising]]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc is_tie_cell {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return 0
    }
  }
  return 1
}

# The RTL ties each scan output low. Take the tie off the port, and drop the
# tie cell when nothing else reads it.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach inst $drivers {
          if {[is_tie_cell $inst]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# split each domain into chains by location, west to east
set chain 0
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain domain flops "first / last"]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] domain count
  if {![dict exists $flops $domain]} {
    error "no scan flops in clock domain $domain"
  }
  set members {}
  foreach inst [dict get $flops $domain] {
    lappend members [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
  }
  set members [lsort -index 0 -integer [lsort -index 1 $members]]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set insts {}
    foreach member [lrange $members $first $last] {
      lappend insts [lindex $member 2]
    }
    set order [chain_order $insts]

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [matches_any [[lindex $order $end] getName] $::env(SCAN_SYNC_FIRST)]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    drive_port scan_out\[$chain\] $previous
    puts $report [format "%-6d %-6s %7d  %s / %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}
close $report

save_checkpoint 6_scan_stitch
write_def $result_dir/6_scan_stitch.def
