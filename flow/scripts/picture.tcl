# Layout picture from the placed DEF, drawn by OpenROAD

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(RESULT_DIR)/7_detail_place.def

# cell and macro outlines only, without metal
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(REPORT_DIR)/layout.png
