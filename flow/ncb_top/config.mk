# ncb_top settings by stage

export DESIGN_NAME := ncb_top

# synthesis
# The partition is a black box here. Its views come from its own routed
# layout (BLOCK_*, routed views), and synthesis does not wait for them.
export RTL_FILES := $(sort $(wildcard rtl/common/*_pkg.sv)) \
                    $(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/port/*.sv rtl/sram/*.sv rtl/top/*.sv)))
export RTL_INCLUDE_DIRS := $(wildcard rtl/include)
export RTL_PARAMETERS :=
export RTL_BLACKBOXES := ncb_port
export MACRO_LEF_FILES := $(SRAM_LEF_FILES)
export MACRO_LIB_FILES := $(SRAM_LIB_FILES)
export BLOCK_LEF_FILES := build/ncb_port/views/ncb_port.lef
export BLOCK_LIB_FILES := build/ncb_port/views/ncb_port_slow.lib
export BLOCK_GDS_FILES := build/ncb_port/views/ncb_port.gds
export BLOCK_SHIFT_LATENCY_FILES := build/ncb_port/views/ncb_port_shift_latency_slow.txt \
                                    build/ncb_port/views/ncb_port_shift_latency_fast.txt

# floorplan
# Widths across one band, west to east, and the spaces around the partitions.
# The two logic channels are scaled together to fill the core width, which
# is that of the outline frozen with the RTL at 52 % (die 137.268 x 599.400
# um). Without CORE_WIDTH the width comes from the synthesized area.
export CORE_UTILIZATION := 52
export CORE_MARGIN := 1.08
export CORE_WIDTH := 135.108
export EDGE_SPACE := 3.0
export PARTITION_CHANNEL := 12.0
export PORT_STRIP := 3.0
export MACRO_HALO := 2.0
export BANK_CHANNEL := 12.0
export PARTITION_CHANNEL_WEST := 8.0
export M7_BLOCKAGE := 3.072 1.024 2.048
export PIN_LAYER_HORIZONTAL := M6
export PIN_LAYER_VERTICAL := M5
export PINS_NORTH := ring_clk ring_rst_n ring_in_* scan_clk scan_en test_mode scan_in*
export PINS_SOUTH := ring_out_* scan_out*
LEVEL_FLOORPLAN_VARS := CORE_WIDTH EDGE_SPACE PARTITION_CHANNEL PORT_STRIP MACRO_HALO BANK_CHANNEL \
                        PARTITION_CHANNEL_WEST M7_BLOCKAGE

# power grid
# M7 straps: width, pitch and offset from the core edge. The pitch is four of
# the fabric's 3.072 um M7 periods. The offset places the first strap's centre
# so that each pair sits in the middle of the 2.048 um gap between blocked
# stripes. At 0.3 um every VSS strap but the first fell 0.028 um from a
# blocked stripe, under the M7 spacing, and was left out.
export POWER_PIN_LAYER := M7
export STRAP_M5 := 0.12 5.4 0.3
export STRAP_M6 := 0.288 5.4 0.513
export STRAP_M7 := 0.544 12.288 0.6
LEVEL_PDN_VARS := STRAP_M7

# routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# placement
export PLACE_DENSITY := 0.62

# scan
export SCAN_CHAINS := noc:11 ring:1
export SCAN_CLOCK_ROOTS := noc:noc_clk ring:ring_clk
export SCAN_EXCLUDE :=
export SCAN_SYNC_FIRST := *.stage1*

# equivalence
export EQUIV_CLOCKS := noc_clk ring_clk scan_clk p0_lane_clk_a p0_lane_clk_b p1_lane_clk_a p1_lane_clk_b \
                      p2_lane_clk_a p2_lane_clk_b p3_lane_clk_a p3_lane_clk_b

# clock tree
# Clock wires are estimated on M5. The upper levels of the noc tree cross the
# die on M7, between the fabric's blocked tracks.
export CLOCK_ROUTING_LAYERS := M4-M7
export CLOCK_WIRE_LAYER := M5
# The tree is built of LVT buffers up to BUFx24. With the RVT set up to BUFx12
# the top's registers averaged 614 ps at SS, and with RVT up to BUFx24 still
# 562 ps, against 437 ps in LVT, which leaves room under the 600 ps limit for
# the partitions' own 280 ps behind the trunk.
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 20
export CTS_MAX_SKEW := 40
export PORT_BUFFER := BUFx2_ASAP7_75t_R
export SRAM_CLOCK_PINS := clk rclk wclk
# Each SRAM clock pin's gate is swapped to this cell, which drives the
# 25 fF pin with some 27 ps of slew at TT.
export SRAM_CLOCK_GATE := ICGx5_ASAP7_75t_L
# Setup slack in ps that a gate's enable must keep at placement for the gate
# to be tapped two buffers above its leaf, a margin for the repair and the
# routes still to come.
export SRAM_GATE_ENABLE_SLACK := 40
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_R
export CTS_TRUNK_TOLERANCE := 15
# Skew over the top's own noc_clk registers and SRAM clock pins that the
# clock ECO on the routed layout aims for, 10 ps inside the limit of 80
export TREE_SKEW_TARGET := 70
export CTS_ROOT_DELAY :=
export CLOCK_DATA_PINS :=

# timing repair, in ps
# The repairs in the sign-off modes take the flow's lane input exception too.
export SETUP_MARGIN := 10
export HOLD_MARGIN := 5
export REPAIR_EXCEPTIONS := constraints/ncb_top/lane_hold.tcl constraints/ncb_top/output_hold.tcl

# Margins of the ECO on the extracted routes, as mode:setup:hold
# In full and half the ECO aims higher than the earlier repairs. Sign-off's
# extraction read the top's worst setup up to 12 ps below the flow's, and the
# release keeps 33 ps of setup at sign-off. The hold margin is the 10.8 ps
# that flat timing kept at FF so far, plus a picosecond. Shift keeps the
# plain margins, because shift runs first and its hold buffers at D pins
# took 9 ps of full-mode setup when it was padded to 12 ps as well.
export ECO_MARGINS := shift:10:5 full:40:12 half:40:12
# The shift ECO leaves the limits to full and half. Its long-wire buffers went
# in without the NoC paths timed and took full-mode setup at SS from +21 to
# -248 ps.
export ECO_LIMIT_MODES := full half

# routing
# Slew and load are repaired on the placement and again on the extracted
# routes, not on the global routes. There the repair counted 10,306 long
# wires and 3,893 nets over blocks and put in 34,576 buffers, which cost
# 2.2 ns of setup, where the routes themselves broke 8 limits, all on one
# clock net.
export LAYER_ADJUSTMENT := 0.25
export ROUTE_REPAIR_DESIGN := 0

# fill
FILL_MASTERS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS := $(foreach vt,$(VT_LIST),$(addsuffix _ASAP7_75t_$(call vt_tag,$(vt)),$(FILL_MASTERS)))
