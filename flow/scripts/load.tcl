# Reading views and checkpoints in the stage scripts

set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

proc read_timing_views {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_netlist {} {
  read_physical_views
  read_timing_views
  read_verilog $::env(RESULT_DIR)/1_synth.v
  link_design $::env(DESIGN_NAME)
  read_constraints
}

proc load_checkpoint {name} {
  read_timing_views
  read_db $::env(RESULT_DIR)/$name.odb
  read_constraints
}

proc save_checkpoint {name} {
  write_db $::env(RESULT_DIR)/$name.odb
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name is in no library"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}
