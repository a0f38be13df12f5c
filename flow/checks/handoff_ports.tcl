# Black box of a level against its hand-off LEF and Liberty at one corner

set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set folder $::env(HANDOFF_DIR)/$level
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

proc stop {check why} {
  result 0 $check $why
  close $::report
  exit 1
}

set stub $folder/${level}_bb.v
set lef $folder/$level.lef
set lib $folder/${level}_$corner.lib
foreach file [list $stub $lef $lib $::env(TECH_LEF)] {
  if {![file readable $file]} {
    stop "black box" "missing input $file"
  }
}

# Stub ports
# Every port of the stub is one declaration line, as the stub writer puts it.
set handle [open $stub]
set text [read $handle]
close $handle
if {![regexp "module\\s+$level\\s*\\((.*?)\\);\\s*endmodule" $text -> body]} {
  stop "black box" "no module $level in [file tail $stub]"
}
set stub_bits {}
set declarations {}
foreach line [split $body \n] {
  set line [string trim [string trimright [string trim $line] ,]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*\\?(\S+)$} $line -> direction high low name]} {
    stop "black box" "unparsed line in [file tail $stub]: $line"
  }
  lappend declarations [list $name $direction $high $low]
  if {$high eq ""} {
    dict set stub_bits $name $direction
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set stub_bits "$name\[$bit\]" $direction
    }
  }
}

# Views
read_lef $::env(TECH_LEF)
read_lef $lef
read_liberty $lib

# Wrapper
# A wrapper with the stub's ports instantiates the level, so that the link
# binds each stub port to the LEF master and the Liberty cell by name.
set wrapper [file rootname $::env(READBACK_REPORT)]_wrapper.v
set ports [lmap declaration $declarations {lindex $declaration 0}]
set handle [open $wrapper w]
puts $handle "module ${level}_wrapper ([join $ports {, }]);"
foreach declaration $declarations {
  lassign $declaration name direction high low
  puts $handle "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
}
puts $handle "  $level u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $handle "endmodule"
close $handle

utl::teeStringBegin
set link_error ""
if {[catch {read_verilog $wrapper; link_design ${level}_wrapper} message]} {
  set link_error $message
}
set messages [lsearch -all -inline -regexp [split [utl::teeStringEnd] \n] {^\[?(WARNING|ERROR)|^(Warning|Error)}]
if {$link_error ne ""} {
  stop "black box link" "link of the stub wrapper failed: $link_error"
}
result [expr {[llength $messages] == 0}] "black box link" "[llength $ports] stub ports, [llength $messages] warnings"
detail $messages

# LEF pins and Liberty pins, bit by bit with their directions
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop "LEF pins" "no LEF macro $level"
}
set lef_bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_bits {}
foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
  dict set lib_bits [get_name $pin] [string map {bidirect inout} [get_property $pin direction]]
}
if {[dict size $lib_bits] == 0} {
  stop "Liberty pins" "no Liberty cell ${level}_$corner/$level"
}

# Each view against the stub: names missing either way and directions that
# differ. Equal bit sets give equal bus widths.
proc compare {view view_bits} {
  set differences {}
  dict for {bit direction} $::stub_bits {
    if {![dict exists $view_bits $bit]} {
      lappend differences "$bit not in the $view"
    } elseif {[dict get $view_bits $bit] ne $direction} {
      lappend differences "$bit is $direction in the stub, [dict get $view_bits $bit] in the $view"
    }
  }
  dict for {bit direction} $view_bits {
    if {![dict exists $::stub_bits $bit]} {
      lappend differences "$bit not in the stub"
    }
  }
  return $differences
}

proc buses {bits} {
  set widths {}
  dict for {bit direction} $bits {
    dict incr widths [regsub {\[\d+\]$} $bit ""]
  }
  return $widths
}

set stub_buses [buses $stub_bits]
foreach {view bits} [list LEF $lef_bits Liberty $lib_bits] {
  set differences [compare $view $bits]
  set widths [buses $bits]
  set wrong_width {}
  dict for {name width} $stub_buses {
    if {[dict exists $widths $name] && [dict get $widths $name] != $width} {
      lappend wrong_width "$name is $width bits in the stub, [dict get $widths $name] in the $view"
    }
  }
  result [expr {[llength $differences] == 0}] "stub against $view" \
    "[dict size $stub_bits] stub bits, [dict size $bits] $view bits, [llength $differences] differences, [llength $wrong_width] bus widths differ"
  detail [concat $wrong_width $differences]
}

close $report
exit $failed
