# Scan flop swap

source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# plain flops to their scan twins, in every threshold voltage
set swaps [dict create]
foreach pair $::env(SCAN_SWAP_CELLS) {
  lassign [split $pair :] plain scan
  dict set swaps $plain $scan
}

set swapped [dict create]
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> function suffix]} {
    continue
  }
  if {![dict exists $swaps $function]} {
    continue
  }
  if {[excluded [$inst getName] $::env(SCAN_EXCLUDE)]} {
    lappend skipped [$inst getName]
    continue
  }
  set scan_master [$db findMaster [dict get $swaps $function]$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin [dict get $swaps $function]$suffix for [$inst getName]"
  }
  # The twin has two pins more, which swapMaster refuses, so the flop is
  # made anew under its own name and wired as before.
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

set report [open $report_dir/scan_swap.rpt w]
dict for {name count} $swapped {
  puts $report [format "%-24s %6d" $name $count]
}
puts $report [format "%-24s %6d" "left plain" [llength $skipped]]
foreach name [lsort $skipped] {
  puts $report "  $name"
}
close $report

save_checkpoint 3_scan_swap
