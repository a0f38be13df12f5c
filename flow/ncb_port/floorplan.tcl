# Partition floorplan

source $::env(FLOW_DIR)/scripts/load.tcl
load_netlist

# core from the synthesized area
set site [find_site asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set cell_area [standard_cell_area]
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {$core_area / $core_width}]

# Round the core up to whole sites and to an even number of rows, so that the
# bottom and top rails belong to the same net.
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
incr rows [expr {$rows % 2}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$sites * $site_width + 2 * $margin}]
set die_height [expr {$rows * $row_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

# pins by lane and by bus
source $::env(FLOW_DIR)/ncb_port/pins.tcl

set report [open $report_dir/floorplan.rpt w]
puts $report [format "synthesized cell area  %.1f um2" $cell_area]
puts $report [format "core                   %.3f x %.3f um (%d sites, %d rows)" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $sites $rows]
puts $report [format "die                    %.3f x %.3f um" $die_width $die_height]
puts $report [format "starting utilization   %.1f %%" \
  [expr {100.0 * $cell_area / ($sites * $site_width * $rows * $row_height)}]]
close $report

save_checkpoint 2_floorplan
