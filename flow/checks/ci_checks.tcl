# Constraint, macro and supply checks on the stitched placement

source $::env(FLOW_DIR)/scripts/load.tcl
read_timing_views
read_db $result_dir/6_scan_stitch.odb

set block [ord::get_db_block]
set failures 0
set report [open $report_dir/ci_checks.rpt w]

proc result {name faults {details {}}} {
  global failures report
  if {$faults == 0} {
    puts $report [format "pass  %s" $name]
  } else {
    puts $report [format "FAIL  %s (%d)" $name $faults]
    foreach line [lrange $details 0 19] {
      puts $report "      $line"
    }
    incr failures
  }
}

# constraints that match nothing
# Every message that reading the SDC gives counts: an empty query, a command
# that does nothing, a delay on a port of the wrong direction.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set faults {}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend faults $line
  }
}
result "every constraint matches (read_sdc of $::env(SDC_FILE))" [llength $faults] $faults
source $::env(PLATFORM_DIR)/setRC.tcl

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set messages [utl::teeStringEnd]
set faults {}
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    lappend faults [string trim $line]
  }
}
result "no unconstrained endpoint, unclocked register or loop (check_setup)" [llength $faults] $faults

# macros
set faults {}
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
result "[llength $macros] macros fixed in the core, upright, apart" [llength $faults] $faults

# supplies
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
result "every supply pin on VDD or VSS" [llength $faults] $faults

foreach net {VDD VSS} {
  set faults {}
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults $message
  }
  result "grid of $net connected (check_power_grid)" [llength $faults] $faults
}

close $report
if {$failures > 0} {
  error "$failures of the placement checks failed, see $report_dir/ci_checks.rpt"
}
