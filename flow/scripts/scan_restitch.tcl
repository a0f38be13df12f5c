# Scan chains re-stitched by clock leaf, sourced once the tree is built

source $::env(FLOW_DIR)/scripts/clock_roots.tcl

# Stitched by location before the tree existed, a chain ran from leaf to
# leaf and from one clock gate's branch to the next, and every such step
# was a shift path between two clock arrivals, which hold repair padded.
# Each chain keeps its flops, its ends and its port nets. Its flops are put
# in order leaf by leaf, so that most steps stay on one leaf net, and a
# gated flop counts under the leaf that clocks its gate.

# The next scan input along a chain, on the net or past repair buffers
proc scan_flop_si {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth < 30} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          set found [scan_flop_si $next [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The pin or port where a chain's output leaves toward its scan output
# port: the port itself, or the input of the port's buffer, found past any
# repair buffers on the way.
proc scan_out_sink {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  if {$depth > 30} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    set next [output_net [$iterm getInst]]
    if {$next eq "NULL"} {
      continue
    }
    foreach bterm [$next getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $iterm
      }
    }
    set found [scan_out_sink $next [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Repair buffers that served only the old scan output go.
proc drop_unloaded {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![is_buffer $driver]} {
      return
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "" || $input eq "NULL"} {
      return
    }
    set net $input
  }
}

proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no cell drives the clock of [$inst getName]"
}

# leaf buffer and clock gate of a flop; the gate is "" for a flop on a leaf
proc clock_leaf {inst} {
  set driver [clock_driver $inst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [list [[clock_driver $driver] getName] [$driver getName]]
  }
  return [list [$driver getName] ""]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nearest neighbour tour over groups of flops from a starting point; returns
# the group keys in order.
proc group_tour {groups x y} {
  set left [dict keys $groups]
  set tour {}
  while {[llength $left] > 0} {
    set best ""
    set best_distance 0
    foreach key $left {
      lassign [centre [dict get $groups $key]] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lappend tour $best
    lassign [centre [dict get $groups $best]] x y
    set left [lsearch -all -inline -not -exact $left $best]
  }
  return $tour
}

proc restitch_chain {first_net} {
  # the chain as stitched
  set flops {}
  set net $first_net
  while {[set si [scan_flop_si $net]] ne ""} {
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] ends a chain with no output net"
    }
  }
  if {[llength $flops] == 0} {
    error "no scan flop on [$first_net getName]"
  }
  set tail [scan_out_sink $net 0]
  if {$tail eq ""} {
    error "the chain from [$first_net getName] ends at no scan output"
  }

  # falling-edge flops first, as in the first stitch
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }

  set order {}
  lassign [centre [list [lindex $flops 0]]] x y
  foreach part [list $falling $rising] {
    if {[llength $part] == 0} {
      continue
    }
    set leaves [dict create]
    foreach inst $part {
      lassign [clock_leaf $inst] leaf gate
      dict set leaves $leaf $gate [concat [expr {[dict exists $leaves $leaf $gate] ? [dict get $leaves $leaf $gate] : {}}] [list $inst]]
    }
    set leaf_groups [dict create]
    dict for {leaf gates} $leaves {
      dict set leaf_groups $leaf [concat {*}[dict values $gates]]
    }
    foreach leaf [group_tour $leaf_groups $x $y] {
      set gates [dict get $leaves $leaf]
      foreach gate [group_tour $gates $x $y] {
        set singles [dict create]
        foreach inst [dict get $gates $gate] {
          dict set singles [$inst getName] [list $inst]
        }
        foreach name [group_tour $singles $x $y] {
          set inst [lindex [dict get $singles $name] 0]
          lappend order $inst
          lassign [$inst getLocation] x y
        }
      }
    }
  }

  # A chain must not end on the first stage of a synchronizer.
  set end [expr {[llength $order] - 1}]
  while {$end >= 0 && [matches_any [[lindex $order $end] getName] $::env(SCAN_SYNC_FIRST)]} {
    incr end -1
  }
  if {$end < 0} {
    error "the chain from [$first_net getName] holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # new links, then the scan output moved to the new last flop
  set old_nets {}
  set previous $first_net
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
  $tail connect $previous
  foreach name $old_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      drop_unloaded $net
    }
  }
  return [list [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Net that leads from a scan input port into its chain, past its port and
# repair buffers; "" for a port that feeds a partition's chain
proc scan_entry_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "no net on $port"
  }
  for {set depth 0} {$depth < 30} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return ""
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        set next [output_net $inst]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no scan flop behind $port"
}

proc clock_groups {net} {
  set groups 0
  set previous ""
  while {[set si [scan_flop_si $net]] ne ""} {
    set leaf [clock_leaf [$si getInst]]
    if {$leaf ne $previous} {
      incr groups
    }
    set previous $leaf
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $groups
}

# Each chain's count of runs on one leaf or gate, before and after
set restitch_report [open $report_dir/scan_restitch.rpt w]
puts $restitch_report [format "%-14s %7s %7s %7s  %s" port flops before after "first / last"]
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {![string match scan_in* $port]} {
    continue
  }
  set entry [scan_entry_net $port]
  if {$entry eq ""} {
    continue
  }
  set before [clock_groups $entry]
  lassign [restitch_chain $entry] count first last
  set after [clock_groups $entry]
  puts $restitch_report [format "%-14s %7d %7d %7d  %s / %s" $port $count $before $after $first $last]
}
close $restitch_report
