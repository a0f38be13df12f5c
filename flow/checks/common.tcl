# Reading and reporting shared by the own layout checks

set level $::env(DESIGN_NAME)
set failures 0

proc open_report {path title} {
  global report
  file mkdir [file dirname $path]
  set report [open $path w]
  puts $report $title
}

# One line per target, with up to 20 lines of detail under a failure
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

proc note {text} {
  global report
  puts $report "      $text"
}

proc close_report {what} {
  global failures report
  close $report
  if {$failures > 0} {
    error "$failures of the $what checks failed"
  }
}

proc require_file {path what} {
  if {![file exists $path]} {
    error "no $what: $path does not exist"
  }
}

# A DEF needs the technology, every Vt's cells and the macros and blocks that
# it places. A database of the router holds its own views.
proc read_layout {path} {
  require_file $path "layout"
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CHECK_CELL_LEF) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
    read_lef $lef
  }
  read_def $path
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Kinds of instance
# Fill and decap cells are spacers in the kit's LEF, and tap cells are well
# taps. Neither has a signal pin, so both stay out of the Vt count.
proc cell_kind {master} {
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "ncb_port" ? "partition" : "macro"}]
  }
  switch -glob [$master getType] {
    CORE_SPACER {return filler}
    CORE_WELLTAP {return tap}
    ENDCAP* {return tap}
  }
  return logic
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_kind [$inst getMaster]] eq "partition"} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}
