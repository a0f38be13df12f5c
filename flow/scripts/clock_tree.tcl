# Clock tree

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
load_corner_checkpoint 7_detail_place {slow fast}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# Port buffers
# Every port that switches gets a buffer of its own, so that the outside
# load and driver never meet the logic directly. Clock ports get the root of
# their tree instead.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
keep_port_buffers

# Clock nets are estimated on the layer that they will be routed on. The
# platform's clock figure of 51 ohm/um is over twice that of M5 and makes the
# tree far too slow.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}[tree_skew_options $::env(CTS_MAX_SKEW)]

# Root delay
# In shift mode scan_clk enters at noc_clk, ring_clk and scan_clk alike, and
# the ports are timed against the mean arrival over all registers. The lane
# registers sit behind the test mux and the clock switch, so the noc and ring
# trees get a chain of buffers at their root that brings them level with the
# lane tree. Without it, hold repair in shift mode pads the noc outputs past
# their setup budget in the functional modes.
foreach pair $::env(CTS_ROOT_DELAY) {
  lassign [split $pair :] port count
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$bterm getNet]
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_DELAY_BUFFER) -location $location \
      -buffer_name ${port}_delay$stage -net_name ${port}_delay$stage
  }
}

source $::env(FLOW_DIR)/scripts/scan_restitch.tcl

detailed_placement
check_placement -verbose

report_cts -out_file $report_dir/clock_tree.rpt
save_checkpoint 8_clock_tree
