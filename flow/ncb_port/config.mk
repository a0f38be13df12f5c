# ncb_port settings by stage

export DESIGN_NAME := ncb_port

# synthesis
export RTL_FILES := $(sort $(wildcard rtl/common/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/port/*.sv)))
export RTL_INCLUDE_DIRS := $(wildcard rtl/include)
export RTL_PARAMETERS := $(if $(DESKEW_DEPTH),DESKEW_DEPTH=$(DESKEW_DEPTH))
export RTL_BLACKBOXES :=
export MACRO_LEF_FILES :=
export MACRO_LIB_FILES :=
export BLOCK_LEF_FILES :=
export BLOCK_LIB_FILES :=

# floorplan
export CORE_UTILIZATION := 52
export CORE_ASPECT_RATIO := 2.22
export CORE_MARGIN := 1.08
export PIN_LAYER_HORIZONTAL := M6
export PIN_LAYER_VERTICAL := M5
export PINS_EAST := lane_clk_a lane_clk_b lane_rst_n lane_rx_data* lane_tx_data*
export PINS_WEST := noc_clk noc_rst_n port_rst link_up rx_* tx_* replay_* deq_*
export PINS_NORTH := ring_clk ring_rst_n ring_in_* scan_clk scan_en test_mode scan_in*
export PINS_SOUTH := ring_out_* scan_out*

# power grid
# straps: width, pitch and offset
export POWER_PIN_LAYER := M6
export STRAP_M5 := 0.12 5.4 0.3
export STRAP_M6 := 0.288 5.4 0.513

# routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6

# placement
export PLACE_DENSITY := 0.62

# scan
export SCAN_CHAINS := lane:5 noc:2 ring:1
export SCAN_CLOCK_ROOTS := lane:lane_clk_a lane:lane_clk_b noc:noc_clk ring:ring_clk
# The clock switch's enable and release flops have asynchronous controls and
# no scan twin, so the swap leaves them plain without a list.
export SCAN_EXCLUDE :=
export SCAN_SYNC_FIRST := *.stage1*

# equivalence
export EQUIV_CLOCKS := lane_clk_a lane_clk_b noc_clk ring_clk scan_clk
