# Hold margins in shift, for the flow's repairs only
# In shift, scan_clk enters through three pins, and the partition's own
# constraints put one clock on all three at the same time. The top delivers
# them at different times. It balances the registers behind each pin, and
# behind noc_clk they sit some 28 ps (SS) and 20 ps (FF) closer to the pin
# than behind scan_clk and ring_clk, so noc_clk arrives that much later. And
# 5% OCV over the top's trunks costs up to 25 ps on a path between two pins.
# Flat timing read -47.4 ps on such paths with the partition repaired to a
# plain 5 ps margin. The repair here asks for each direction's share as a
# minimum delay between the trees' registers, so that the sign-off
# constraints stay as they are. Every path between two trees is a crossing
# of the functional modes, bounded at 1 ns or more, so the padding costs no
# functional setup.
#
#   launch -> capture    offset  OCV   margin (ps)
#   scan   -> noc            28   25    60
#   ring   -> noc            31   25    60
#   scan   -> ring           -3   25    50
#   ring   -> scan            3   25    30
#   noc    -> scan, ring    -28   25    10
#
# A margin is one figure for both corners, from the slow one. The lane
# counters' synchronizers into the ring domain sit late on the ring tree,
# and with 30 ps from scan to ring flat timing read -9.8 ps at FF on them
# (u_registers.u_sync_counters.stage1, 76 endpoints over the four ports),
# so that direction keeps 20 ps more.

if {[llength [get_clocks -quiet scan_clk]] == 0 || [llength [get_clocks -quiet noc_clk]] > 0} {
  return
}

# Registers behind a clock pin, found by walking the tree from the pin's net
# through buffers, muxes and clock gates
proc tree_registers {port} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ([$master findMTerm Q] ne "NULL" || [$master findMTerm QN] ne "NULL")} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend found [$inst getName]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [get_cells [lmap name $found {string map {[ \\[ ] \\]} $name}]]
}

set trees [dict create scan [tree_registers scan_clk] noc [tree_registers noc_clk] ring [tree_registers ring_clk]]
dict for {tree cells} $trees {
  puts "shift repair: [llength $cells] registers behind the $tree pin"
}

foreach {launch capture margin} {
  scan noc 60
  ring noc 60
  scan ring 50
  ring scan 30
  noc scan 10
  noc ring 10
} {
  set_min_delay $margin -from [dict get $trees $launch] -to [dict get $trees $capture]
}

# Lane inputs
# The top counts the hold of its lane inputs from the mean of its own
# registers, and its 5% OCV over the scan trunk and the top's tree adds some
# 25 ps at FF that the partition alone does not see. With the lane registers
# on the top's mean, its sign-off read -14 ps at FF at the lane inputs, so
# the repair pads them against an input that comes 25 ps early.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min -25 [get_ports {lane_rx_data* lane_rst_n}]
