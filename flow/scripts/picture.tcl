# Layout picture from a DEF, drawn by OpenROAD

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cell and macro outlines only, or with the routing layers from M2 up
set options {}
set top_level [expr {[info exists ::env(PICTURE_TOP_LEVEL)] ? $::env(PICTURE_TOP_LEVEL) : 99}]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  set shown [expr {$::env(PICTURE_METAL) && [$layer getType] eq "ROUTING" && $level >= 2 && $level <= $top_level}]
  if {[$layer getType] in {ROUTING CUT} && !$shown} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
# The supply straps cover the top's macros and partitions on M5 to M7, so the
# signal-only picture leaves them out. Drawn up to M4, which the SRAMs block,
# it shows each SRAM as a clear box among the logic.
if {[info exists ::env(PICTURE_SIGNAL_ONLY)] && $::env(PICTURE_SIGNAL_ONLY)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
