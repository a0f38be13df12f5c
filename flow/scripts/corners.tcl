# Corners, constraints and slack reports of the stages behind placement

source $::env(PNR_HOOKS)

# Each corner takes its own standard-cell set (SLOW_LIB_FILES, FAST_LIB_FILES,
# TYPICAL_LIB_FILES). The SRAMs have one view, which every corner shares. A
# hardened block has a view per corner beside its slow one, which
# BLOCK_LIB_FILES names.
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set cells $::env([string toupper $corner]_LIB_FILES)
    foreach lib [concat $cells $::env(MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(BLOCK_LIB_FILES) {
      set view [regsub {_slow\.lib$} $lib _$corner.lib]
      if {![file exists $view]} {
        error "no $corner view beside $lib"
      }
      read_liberty -corner $corner $view
    }
  }
}

proc load_corner_checkpoint {name corners} {
  read_corner_views $corners
  read_db $::env(RESULT_DIR)/$name.odb
  read_constraints
}

# A checkpoint behind the clock tree. The SDC is read once, after the tree
# has wire estimates, so that the port delays refer to the mean arrival of the
# built tree. Reading it a second time over the first leaves the old input
# delays in place beside the new ones, and hold repair then pads every port.
proc load_built_checkpoint {name corners} {
  read_corner_views $corners
  read_db $::env(RESULT_DIR)/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  read_built_constraints $::env(SDC_FILE)
}

# Constraints behind a built tree
# The release flops of the clock switch drive the second input of its AND
# gates. In shift mode the same scan_clk launches them, and the layout tool
# then counts their data edge as a late clock arrival at every lane register,
# which moves the mean arrival that the port delays refer to by about 130 ps.
# The arcs from those inputs are disabled before the SDC reads the mean.
proc read_built_constraints {sdc} {
  foreach pin $::env(CLOCK_DATA_PINS) {
    set_disable_timing [get_pins $pin]
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack of each clock at each corner, one line each
proc report_corner_slack {file corners} {
  set report [open $file w]
  puts $report [format "%-8s %-16s %10s %10s" corner clock setup hold]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach corner $corners {
    foreach clock $clocks {
      set slacks {}
      foreach delay {max min} {
        set paths [find_timing_paths -corner $corner -path_group $clock -path_delay $delay \
          -group_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      puts $report [format "%-8s %-16s %10s %10s" $corner $clock {*}$slacks]
    }
  }
  close $report
}

# Hold repair with the kit's hold cells
# The HB cells stay out of every other repair with the rest of the kit's
# weak cells. On the top's database behind the tree, a hold repair of BUFx2
# and BUFx4 alone put in 9,051 cells (758 um2), and one with the hold cells
# allowed 5,496 (457 um2).
proc repair_hold {margin} {
  set cells [get_lib_cells [lmap cell $::env(HOLD_BUFFER_CELLS) {string cat */ $cell}]]
  if {[llength $cells] == 0} {
    error "no hold cell of $::env(HOLD_BUFFER_CELLS) in the libraries"
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}
