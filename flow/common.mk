# ASAP7 settings shared by both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

export PLATFORM_DIR
export THREADS := 4

# The constraints take their port helpers from the sign-off installation.
export SDC_HELPER_DIRS := /opt/signoff

# libraries
# RVT sets the flops and clock buffers, LVT is free for logic. SLVT stays out
# until timing asks for it, to keep well under the specification's 32% share.
VT_LIST := RVT LVT
vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

export SLOW_LIB_FILES := $(foreach vt,$(VT_LIST),$(call slow_libs,$(vt)))
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# cells
# Every flop that synthesis may pick has a scan twin (DFFHQN to SDFH, DFFLQN
# to SDFL). DFFHQx4 and DFFLQx4 have Q outputs and no twin. Scan flops and
# clock gates come only from the scan swap and from instances in the RTL.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*
# hold cells, allowed in the hold repairs on estimated wires alone
export HOLD_BUFFER_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# ECO margins by mode, as mode:setup:hold in ps; a level sets its own, and a
# mode left out keeps SETUP_MARGIN and HOLD_MARGIN
export ECO_MARGINS :=
# modes whose ECO also repairs slew, capacitance and wire length
export ECO_LIMIT_MODES := shift full half
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export SCAN_SWAP_CELLS := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 \
                          DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3

# SRAM views
SRAM_MACROS := fakeram_256x128 fakeregfile_128x64
SRAM_LEF_FILES := $(foreach m,$(SRAM_MACROS),$(LEF_DIR)/$(m).lef)
SRAM_LIB_FILES := $(foreach m,$(SRAM_MACROS),$(LIB_DIR)/$(m).lib)
