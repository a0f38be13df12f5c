# Clock roots of scan flops, for the stitch and its check

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock roots of a net: the top ports that reach it through clock buffers,
# gates and muxes. Flops stop the search except at their clock pin, so the
# select logic of a clock mux leads nowhere.
proc net_roots {net} {
  global root_cache
  set key [$net getId]
  if {[info exists root_cache($key)]} {
    return $root_cache($key)
  }
  set root_cache($key) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set sequential [[$inst getMaster] isSequential]
    foreach input [$inst getITerms] {
      set mterm [$input getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$input getNet] eq "NULL"} {
        continue
      }
      if {$sequential && [$mterm getSigType] ne "CLOCK"} {
        continue
      }
      lappend roots {*}[net_roots [$input getNet]]
    }
  }
  set root_cache($key) [lsort -unique $roots]
  return $root_cache($key)
}

# Scan domain of a flop, by SCAN_CLOCK_ROOTS (domain:port pairs)
proc clock_domain {inst} {
  set domains {}
  foreach pair $::env(SCAN_CLOCK_ROOTS) {
    lassign [split $pair :] domain port
    if {$port in [net_roots [[$inst findITerm CLK] getNet]]} {
      lappend domains $domain
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    error "flop [$inst getName] has the clock domains '$domains'"
  }
  return [lindex $domains 0]
}
