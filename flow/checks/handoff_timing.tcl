# Read-back of a level's hand-off netlist, parasitics and constraints at one corner

set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set folder $::env(HANDOFF_DIR)/$level
set partition_folder $::env(HANDOFF_DIR)/ncb_port
set partitions $::env(READBACK_PARTITIONS)
set failed 0

set report [open $::env(READBACK_REPORT) w]
fconfigure $report -buffering line

proc result {ok check figure} {
  global report level corner failed
  puts $report [format "%-4s  %-8s %-8s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $corner $check $figure]
  if {!$ok} {
    set failed 1
  }
}

proc detail {lines} {
  foreach line [lrange $lines 0 9] {
    puts $::report "      $line"
  }
  if {[llength $lines] > 10} {
    puts $::report "      ... [expr {[llength $lines] - 10}] more"
  }
}

# A check that cannot go on ends the session with a failure of its own.
proc stop {check why} {
  result 0 $check $why
  close $::report
  exit 1
}

proc warnings_in {text} {
  lsearch -all -inline -regexp [split $text \n] {^\[?(WARNING|ERROR)|^(Warning|Error)}
}

# Inputs
set netlist $folder/$level.v
set parasitics $folder/$level.spef
set sdc $folder/constraints/full.sdc
set lef_files $::env(READBACK_LEF_FILES)
set lib_files $::env(READBACK_LIB_FILES)
if {$partitions ne ""} {
  lappend lef_files $partition_folder/ncb_port.lef
  lappend lib_files $partition_folder/ncb_port_$corner.lib
}
set missing {}
foreach file [concat $netlist $parasitics $sdc $lef_files $lib_files] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  result 0 inputs "[llength $missing] files missing"
  detail $missing
  close $report
  exit 1
}

# Views and netlist
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
utl::teeStringBegin
set link_error ""
if {[catch {read_verilog $netlist; link_design $level} message]} {
  set link_error $message
}
set link_messages [warnings_in [utl::teeStringEnd]]
if {$link_error ne ""} {
  stop link "link_design $level failed: $link_error"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop link "no design after link_design $level"
}

# Instances and their views
# Fill, decap and tap cells carry only supply pins and have no timing view.
# Every other instance needs a LEF master and a Liberty cell.
set physical_only 0
set physical_masters {}
set unresolved {}
set untimed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    lappend unresolved "[$inst getName] ([$master getName])"
    continue
  }
  set view [get_property $cell liberty_cell]
  if {$view eq "" || $view eq "NULL"} {
    if {[llength $signal_pins]} {
      lappend untimed "[$inst getName] ([$master getName])"
    } else {
      incr physical_only
      dict set physical_masters [$master getName] 1
    }
  }
}

# A link warning that names one of those masters is about its missing timing
# view, which the count above already judges.
set link_faults {}
set accounted 0
foreach line $link_messages {
  set named [lmap word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
    expr {[dict exists $physical_masters $word] ? $word : [continue]}
  }]
  if {[llength $named]} {
    incr accounted
  } else {
    lappend link_faults $line
  }
}
result [expr {[llength $link_faults] == 0}] link \
  "[llength $link_faults] warnings from read_verilog and link_design, $accounted on fill, decap and tap masters"
detail $link_faults
result [expr {[llength $unresolved] == 0}] "unresolved instances" \
  "[llength $unresolved] of [llength [$block getInsts]] instances"
detail $unresolved
result [expr {[llength $untimed] == 0}] "cells without Liberty" \
  "[llength $untimed] with signal pins, $physical_only fill, decap and tap cells left out"
detail $untimed

# Partition pins
# The netlist's own connections of each partition instance are read from the
# text, bit by bit, since the link drops a connection to a pin that the views
# lack. A bus connection counts one bit per net and the width of each part
# select or constant, and a single bit is a scalar pin unless a view has a
# bus of that name.
proc connection_width {expression} {
  set expression [string trim $expression]
  if {![regexp {^\{(.*)\}$} $expression -> parts]} {
    set parts $expression
  }
  set width 0
  foreach part [split $parts ,] {
    set part [string trim $part]
    if {[regexp {^(\d+)'} $part -> size]} {
      incr width $size
    } elseif {[regexp {\[(\d+):(\d+)\]$} $part -> high low]} {
      incr width [expr {abs($high - $low) + 1}]
    } elseif {$part ne ""} {
      incr width
    }
  }
  return $width
}

proc instance_bits {text instance known} {
  if {![regexp -indices "\\mncb_port\\s+\\\\?$instance\\s*\\(" $text span]} {
    return ""
  }
  set start [lindex $span 1]
  set body [string range $text $start [string first ";" $text $start]]
  set bits {}
  foreach {match name expression} [regexp -all -inline {\.\\?([^\s(]+)\s*\(([^()]*)\)} $body] {
    set width [connection_width $expression]
    if {$width == 1 && ![dict exists $known "$name\[0\]"]} {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}

if {$partitions ne ""} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set master [[ord::get_db] findMaster ncb_port]
  if {$master eq "NULL"} {
    stop "partition pins" "no LEF master ncb_port"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$mterm getName] 1
    }
  }
  set lib_pins {}
  foreach pin [get_lib_pins -quiet ncb_port_$corner/ncb_port/*] {
    dict set lib_pins [get_name $pin] 1
  }
  if {[dict size $lib_pins] == 0} {
    stop "partition pins" "no Liberty cell ncb_port_$corner/ncb_port"
  }
  foreach instance $partitions {
    set bits [instance_bits $text $instance [dict merge $lef_pins $lib_pins]]
    if {[llength $bits] == 0} {
      result 0 "$instance pins" "no instance of ncb_port named $instance in the netlist"
      continue
    }
    set no_lef [lmap bit $bits {expr {[dict exists $lef_pins $bit] ? [continue] : $bit}}]
    set no_lib [lmap bit $bits {expr {[dict exists $lib_pins $bit] ? [continue] : $bit}}]
    set open {}
    foreach iterm [[$block findInst $instance] getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [[$iterm getMTerm] getName]
      }
    }
    result [expr {[llength $no_lef] + [llength $no_lib] + [llength $open] == 0}] "$instance pins" \
      "[llength $bits] bits in the netlist, [llength $no_lef] not in the LEF, [llength $no_lib] not in the Liberty, [llength $open] of [dict size $lef_pins] LEF pins unconnected"
    detail [concat [lmap bit $no_lef {string cat "not in LEF: " $bit}] \
      [lmap bit $no_lib {string cat "not in Liberty: " $bit}] [lmap pin $open {string cat "unconnected: " $pin}]]
  }
}

# Parasitics
utl::teeStringBegin
set spef_error ""
if {[catch {read_spef $parasitics} message]} {
  set spef_error $message
}
set spef_messages [warnings_in [utl::teeStringEnd]]
if {$spef_error ne ""} {
  stop "SPEF read" "read_spef failed: $spef_error"
}
result [expr {[llength $spef_messages] == 0}] "SPEF read" "[llength $spef_messages] warnings from read_spef"
detail $spef_messages

# Annotation
# The report lists every driver whose net the SPEF leaves out or covers in
# part. A driver with no net or with a net of no other pin (an unused carry
# output) has nothing to extract and is counted apart.
proc driver_net {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  if {$split < 0} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return "unknown"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc pin_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section none
set counts {}
set listed [dict create unannotated {} partial {}]
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$line ne ""} {
    if {$section eq "none"} {
      stop annotation "unexpected line in report_parasitic_annotation: $line"
    }
    dict lappend listed $section $line
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
    stop annotation "report_parasitic_annotation does not list its $section drivers as counted"
  }
}
set missing {}
set no_net 0
set lone 0
foreach name [dict get $listed unannotated] {
  set net [driver_net $name]
  if {$net eq "NULL"} {
    incr no_net
  } elseif {$net ne "unknown" && [pin_count $net] == 1} {
    incr lone
  } else {
    lappend missing $name
  }
}
set partly [dict get $listed partial]
result [expr {[llength $missing] + [llength $partly] == 0}] annotation \
  "[llength $missing] drivers unannotated, [llength $partly] partly annotated, left out $no_net drivers without a net and $lone nets of one pin"
detail [concat [lmap name $missing {string cat "unannotated: " $name}] [lmap name $partly {string cat "partly: " $name}]]

# Every net of two pins or more needs a section of its own in the SPEF,
# whether or not a driver stands on it.
set handle [open $parasitics]
set spef_text [read $handle]
close $handle
set names {}
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $spef_text] {
  dict set names *$index [string map {\\ ""} $name]
}
set sections {}
foreach {line name} [regexp -all -inline -line {^\*D_NET (\S+) } $spef_text] {
  dict set sections [expr {[dict exists $names $name] ? [dict get $names $name] : [string map {\\ ""} $name]}] 1
}
unset spef_text
set connected 0
set without {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [pin_count $net] < 2} {
    continue
  }
  incr connected
  if {![dict exists $sections [string map {\\ ""} [$net getName]]]} {
    lappend without [$net getName]
  }
}
result [expr {$connected > 0 && [llength $without] == 0}] "SPEF nets" \
  "[dict size $sections] sections, $connected nets of two pins or more, [llength $without] without a section"
detail $without

# Constraints
# Read as the flow reads them behind a built tree. The data inputs of the
# partition's clock switch are disabled first, so that the release flops'
# edges do not count as clock arrivals.
foreach pin $::env(READBACK_CLOCK_DATA_PINS) {
  set_disable_timing [get_pins $pin]
}
set ::clock_tree_built 1
utl::teeStringBegin
set sdc_error ""
if {[catch {read_sdc $sdc} message]} {
  set sdc_error $message
}
set_propagated_clock [all_clocks]
set sdc_messages [warnings_in [utl::teeStringEnd]]
if {$sdc_error ne ""} {
  stop constraints "read_sdc [file tail $sdc] failed: $sdc_error"
}

# Messages that the hand-off accepts come by their identifier from the
# environment, and every other warning fails.
set sdc_faults {}
set waived {}
foreach line $sdc_messages {
  if {[regexp {^\[\S+ (\S+)\]} $line -> id] && $id in $::env(READBACK_SDC_WAIVERS)} {
    lappend waived $line
  } else {
    lappend sdc_faults $line
  }
}
result [expr {[llength $sdc_faults] == 0}] constraints \
  "[file tail $sdc], [llength [all_clocks]] clocks, [llength $sdc_faults] warnings, [llength $waived] waived"
detail [concat $sdc_faults [lmap line $waived {string cat "waived: " $line}]]

# Worst slack
# Slack is reported, not judged. Sign-off and the flat timing across the
# levels judge it, and the lane inputs' hold in particular is left to the
# flat timing, which sees the registers behind the partitions' lane pins.
foreach {delay check} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 1]
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack] && [llength $worst]} {
    set path [lindex $worst 0]
    set clock [get_property $path endpoint_clock]
    result 1 "$check slack found" "$slack ps at [get_full_name [get_property $path endpoint]] ([expr {$clock eq "" ? "no clock" : [get_name $clock]}])"
  } else {
    result 0 "$check slack found" "no slack: [string trim $text]"
  }
}

close $report
exit $failed
