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
export PINS_WEST := noc_clk ring_clk scan_clk noc_rst_n port_rst link_up rx_* tx_* replay_* deq_*
export PINS_NORTH := ring_rst_n ring_in_* scan_en test_mode scan_in*
export PINS_SOUTH := ring_out_* scan_out*
# The pin plan keeps the pins off the straps of the power grid, which comes
# later, so it reads their settings.
LEVEL_FLOORPLAN_VARS := STRAP_M5 STRAP_M6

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

# clock tree
# Clock wires are estimated on M5 and routed from M4 up. The skew limit covers
# every clock and keeps the port registers near the mean arrival.
export CLOCK_ROUTING_LAYERS := M4-M6
export CLOCK_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 20
export CTS_MAX_SKEW := 40
export PORT_BUFFER := BUFx2_ASAP7_75t_R

# Root delay, as port:buffers. The lane tree sits behind the test mux and the
# clock switch, later than the noc and ring trees. In shift mode all three
# trees carry scan_clk, so the noc and ring roots get a buffer chain toward
# the lane tree. The noc chain stops three cells short, about 30 ps at SS:
# with the noc registers later than the mean in shift, the shift repair
# padded the NoC inputs for hold and noc_clk setup fell to -25 to -104 ps.
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_R
export CTS_ROOT_DELAY := noc_clk:3 ring_clk:8

# views for the top: the shift latency behind each clock pin at these corners
export SHIFT_LATENCY_CORNERS := slow fast

# Inputs of clock gates that carry data, never a clock
export CLOCK_DATA_PINS := u_clock_switch.u_open_a/B u_clock_switch.u_open_b/B

# timing repair, in ps
export SETUP_MARGIN := 10
export HOLD_MARGIN := 5
# The ECO keeps 8 ps of hold in full and half. The NoC inputs into the TX
# FIFO entries limit both setup and hold of the partition, and sign-off read
# their hold 0.6 ps above the 5 ps margin of the flow. Some of them can take
# no more hold buffers without missing setup, so the flow reads 6.8 ps.
export ECO_MARGINS := shift:10:5 full:10:8 half:10:8
export REPAIR_EXCEPTIONS := constraints/ncb_port/tree_hold.tcl

# routing
# Share of each layer's tracks that the global router holds back for pin
# access and the detailed router.
export LAYER_ADJUSTMENT := 0.25
export ROUTE_REPAIR_DESIGN := 1

# fill
# Decap cells go in first where they fit, plain fillers close the rest of
# every row. Each Vt needs its own set, since a gap takes the implant of the
# cells beside it.
FILL_MASTERS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS := $(foreach vt,$(VT_LIST),$(addsuffix _ASAP7_75t_$(call vt_tag,$(vt)),$(FILL_MASTERS)))
