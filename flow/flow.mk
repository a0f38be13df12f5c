# Stage rules of one level, called from the top Makefile with LEVEL set

include tools/tools.mk
include flow/common.mk
include flow/$(LEVEL)/config.mk

export FLOW_DIR := flow
export RESULT_DIR := build/$(LEVEL)
export REPORT_DIR := $(RESULT_DIR)/reports
LOG_DIR := $(RESULT_DIR)/logs
B := $(RESULT_DIR)

# The merged flow SDC of the constraints, or a plain one kept under build/
# while the constraints are not written yet. The constraint files source each
# other, so a change in any of them counts as a change of the SDC.
CONSTRAINT_DIR := constraints/$(LEVEL)
FLOW_SDC := $(wildcard $(CONSTRAINT_DIR)/flow.sdc)
export SDC_FILE := $(if $(FLOW_SDC),$(FLOW_SDC),$(B)/minimal.sdc)
VIEWS_SDC := $(wildcard $(CONSTRAINT_DIR)/views.sdc)
CONSTRAINT_FILES := $(if $(FLOW_SDC),$(sort $(filter-out $(VIEWS_SDC),$(wildcard $(CONSTRAINT_DIR)/*.sdc $(CONSTRAINT_DIR)/*.tcl))),$(SDC_FILE))
TIMING_MODES := full half shift
MODE_SDC_FILES := $(wildcard $(foreach mode,$(TIMING_MODES),$(CONSTRAINT_DIR)/$(mode).sdc))

.DELETE_ON_ERROR:
.PHONY: synth place timing abstract picture equiv ci ci-checks FORCE
FORCE:

$(B) $(REPORT_DIR) $(LOG_DIR):
	@mkdir -p $@

# Each stage has a stamp holding the hash of its settings and inputs. The stamp
# changes only when the hash does, so make restarts at the first stage whose
# inputs changed in content, whatever the file dates say.
values = $(foreach name,$(1),$(name)=$($(name)))
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/scripts/$(1).tcl)
# Every stage reads the partition's slow view, and the database does not hold
# it, so its content goes into every stage's hash.
COMMON_INPUTS := $(CONSTRAINT_FILES) flow/scripts/load.tcl $(BLOCK_LIB_FILES)

# synthesis
SYNTH_VARS := DESIGN_NAME SDC_FILE SDC_HELPER_DIRS RTL_FILES RTL_INCLUDE_DIRS RTL_PARAMETERS RTL_BLACKBOXES \
              SLOW_LIB_FILES MACRO_LIB_FILES TECH_LEF SC_LEF MACRO_LEF_FILES DONT_USE_CELLS
$(B)/synth.hash: FORCE | $(B) $(REPORT_DIR) $(LOG_DIR)
	@flow/stamp.sh $@ '$(call values,$(SYNTH_VARS))' $(RTL_FILES) $(CONSTRAINT_FILES) $(SYNTH_SCRIPT)

$(B)/1_synth.v: $(B)/synth.hash
	@echo "synthesis of $(LEVEL)"
	@rm -rf $(B)/synth_stages
	@$(call run_synth,$(LOG_DIR)/1_synth.log)
	@grep -h '^cells\|^registers\|^area' $(REPORT_DIR)/synth_results.rpt

# layout stages: name, checkpoint, previous result, settings
define layout_stage
$(B)/$(2).hash: $(B)/$(3) FORCE
	@flow/stamp.sh $$@ '$$(call values,$(4) $(5))' $(B)/$(3) $(COMMON_INPUTS) $$(call stage_script,$(1)) $(6)

$(B)/$(2).odb: $(B)/$(2).hash
	@echo "$(1) of $(LEVEL)"
	@$$(call run_pnr,$$(call stage_script,$(1)),$(LOG_DIR)/$(2).log)
endef

FLOORPLAN_VARS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN TAP_CELL TAP_DISTANCE \
                  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PINS_EAST PINS_WEST PINS_NORTH PINS_SOUTH
SCAN_VARS := SCAN_SWAP_CELLS SCAN_CHAINS SCAN_CLOCK_ROOTS SCAN_EXCLUDE SCAN_SYNC_FIRST
PDN_VARS := POWER_PIN_LAYER STRAP_M5 STRAP_M6
PLACE_VARS := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(eval $(call layout_stage,floorplan,2_floorplan,1_synth.v,$(FLOORPLAN_VARS) BLOCK_LEF_FILES BLOCK_LIB_FILES,$(LEVEL_FLOORPLAN_VARS),$(BLOCK_LEF_FILES) $(BLOCK_LIB_FILES) $(wildcard flow/$(LEVEL)/pins.tcl)))
$(eval $(call layout_stage,scan_swap,3_scan_swap,2_floorplan.odb,$(SCAN_VARS)))
$(eval $(call layout_stage,pdn,4_pdn,3_scan_swap.odb,$(PDN_VARS),$(LEVEL_PDN_VARS)))
$(eval $(call layout_stage,global_place,5_global_place,4_pdn.odb,$(PLACE_VARS)))
$(eval $(call layout_stage,scan_stitch,6_scan_stitch,5_global_place.odb,$(SCAN_VARS)))
$(eval $(call layout_stage,detail_place,7_detail_place,6_scan_stitch.odb,$(PLACE_VARS)))

# timing at the slow corner: the flow SDC, then each mode's own
mode_name = $(lastword $(subst ., ,$(basename $(notdir $(1)))))
TIMING_RUNS := flow:$(SDC_FILE) $(foreach sdc,$(MODE_SDC_FILES),$(call mode_name,$(sdc)):$(sdc))

$(REPORT_DIR)/timing.rpt: $(B)/7_detail_place.odb flow/scripts/timing.tcl $(CONSTRAINT_FILES)
	@echo "timing of $(LEVEL)"
	@for run in $(TIMING_RUNS); do \
	  mode=$${run%%:*}; \
	  TIMING_MODE=$$mode TIMING_SDC=$${run#*:} \
	    $(call run_pnr,flow/scripts/timing.tcl,$(LOG_DIR)/8_timing_$$mode.log) || exit 1; \
	done
	@cat $(foreach run,$(TIMING_RUNS),$(REPORT_DIR)/timing_$(firstword $(subst :, ,$(run))).rpt) > $@
	@cat $@

# views of the placed partition for the top
# The timing view is written from the views SDC, which leaves out the input
# drivers that would otherwise count the slow library's buffer into every arc.
# Without one, the flow SDC less its set_driving_cell lines stands in.
$(B)/abstract/$(LEVEL).lef: $(B)/7_detail_place.odb flow/scripts/abstract.tcl $(CONSTRAINT_FILES)
	@echo "abstract of $(LEVEL)"
	@mkdir -p $(B)/abstract
	@$(if $(VIEWS_SDC),,grep -v '^ *set_driving_cell' $(SDC_FILE) > $(B)/abstract/abstract.sdc)
	@ABSTRACT_SDC=$(if $(VIEWS_SDC),$(VIEWS_SDC),$(B)/abstract/abstract.sdc) \
	  $(call run_pnr,flow/scripts/abstract.tcl,$(LOG_DIR)/9_abstract.log)

# picture of the placed level
# OpenROAD cannot read the layout tool's database, so it draws from the DEF.
export PICTURE_RESOLUTION := 0.25
$(REPORT_DIR)/layout.png: $(B)/7_detail_place.odb flow/scripts/picture.tcl
	@PICTURE_DEF=$(B)/7_detail_place.def PICTURE_METAL=0 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }
	@echo "picture in $@"


# equivalence of the stitched netlist against the RTL
equiv: $(B)/6_scan_stitch.odb | $(LOG_DIR)
	@mkdir -p $(B)/equiv/in
	@$(call run_pnr,flow/scripts/netlist.tcl,$(LOG_DIR)/netlist.log)
	@$(run_equiv)

# placement checks, which print their report whether they pass or not
ci-checks: $(B)/6_scan_stitch.odb | $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(REPORT_DIR)/ci_checks.rpt
	@$(call pnr_command,flow/checks/ci_checks.tcl) > $(LOG_DIR)/ci_checks.log 2>&1; \
	  status=$$?; cat $(REPORT_DIR)/ci_checks.rpt || tail -n 30 $(LOG_DIR)/ci_checks.log; exit $$status

check-%: $(B)/%.odb | $(REPORT_DIR) $(LOG_DIR)
	@rm -f $(REPORT_DIR)/floorplan_scan_$*.rpt
	@CHECKPOINT=$* $(call pnr_command,flow/checks/floorplan_scan.tcl) > $(LOG_DIR)/floorplan_scan_$*.log 2>&1; \
	  status=$$?; cat $(REPORT_DIR)/floorplan_scan_$*.rpt || tail -n 30 $(LOG_DIR)/floorplan_scan_$*.log; exit $$status

synth: $(B)/1_synth.v
place: $(B)/7_detail_place.odb $(REPORT_DIR)/timing.rpt check-7_detail_place
timing: $(REPORT_DIR)/timing.rpt
abstract: $(B)/abstract/$(LEVEL).lef
picture: $(REPORT_DIR)/layout.png
ci: ci-checks check-6_scan_stitch equiv

# clock tree to GDS

include tools/route.mk

# Fast and typical libraries follow the slow set, Vt by Vt.
corner_libs = $(subst _SS_,_$(2)_,$(call slow_libs,$(1)))
export FAST_LIB_FILES := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),FF))
export TYPICAL_LIB_FILES := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT))

CORNER_INPUTS := flow/scripts/corners.tcl $(PNR_HOOKS) \
                 $(foreach corner,fast typical,$(subst _slow.lib,_$(corner).lib,$(BLOCK_LIB_FILES)))
CTS_VARS := SRAM_CLOCK_PINS $(if $(SRAM_CLOCK_GATE),SRAM_CLOCK_GATE SRAM_GATE_ENABLE_SLACK MACRO_HALO) CLOCK_ROUTING_LAYERS CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE \
            CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_DELAY_BUFFER CTS_TRUNK_TOLERANCE CTS_ROOT_DELAY PORT_BUFFER CLOCK_DATA_PINS FAST_LIB_FILES
REPAIR_VARS := SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_CELLS REPAIR_EXCEPTIONS
ROUTE_VARS := LAYER_ADJUSTMENT ROUTE_REPAIR_DESIGN CLOCK_ROUTING_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FILL_VARS := FILL_CELLS

$(eval $(call layout_stage,clock_tree,8_clock_tree,7_detail_place.odb,$(PLACE_VARS) $(CTS_VARS) SCAN_SYNC_FIRST,,$(CORNER_INPUTS) $(wildcard flow/$(LEVEL)/lane_buffers.tcl) flow/scripts/scan_restitch.tcl flow/scripts/clock_roots.tcl))
$(eval $(call layout_stage,tree_repair,9_tree_repair,8_clock_tree.odb,$(CTS_VARS) $(REPAIR_VARS),,$(CORNER_INPUTS)))
$(eval $(call layout_stage,global_route,10_global_route,9_tree_repair.odb,$(ROUTE_VARS) $(REPAIR_VARS),,$(CORNER_INPUTS)))
# Hold in the sign-off modes
# The flow SDC holds the crossings free of hold checks, but in shift mode
# scan_clk turns every crossing into a path of one clock between trees of
# different latency. Each mode gets a repair session of its own on the global
# routes, one after the other on the same database.
# Shift goes first, so that the functional modes have the last word on setup.
MODE_ORDER := shift full half
MODE_RUNS := $(foreach mode,$(MODE_ORDER),$(foreach sdc,$(filter %/$(mode).sdc,$(MODE_SDC_FILES)),$(mode):$(sdc)))
$(B)/11_mode_repair.hash: $(B)/10_global_route.odb FORCE
	@flow/stamp.sh $@ '$(call values,$(REPAIR_VARS) $(ROUTE_VARS) MODE_RUNS)' $(B)/10_global_route.odb \
	  $(COMMON_INPUTS) $(CORNER_INPUTS) flow/scripts/mode_repair.tcl

$(B)/11_mode_repair.odb: $(B)/11_mode_repair.hash
	@echo "mode_repair of $(LEVEL)"
	@cp $(B)/10_global_route.odb $@
	@for run in $(MODE_RUNS); do \
	  mode=$${run%%:*}; \
	  TIMING_MODE=$$mode TIMING_SDC=$${run#*:} \
	    $(call run_pnr,flow/scripts/mode_repair.tcl,$(LOG_DIR)/11_mode_repair_$$mode.log) || exit 1; \
	done

$(eval $(call layout_stage,detail_route,12_detail_route,11_mode_repair.odb,$(ROUTE_VARS),,$(CORNER_INPUTS)))
$(eval $(call layout_stage,route_repair,13_route_repair,12_detail_route.odb,$(ROUTE_VARS) $(REPAIR_VARS),,$(CORNER_INPUTS)))

# ECO on the routed layout: at the top first the clock legs of shift, then a
# timing repair on extracted wires in each sign-off mode, one session a mode
# as in the repair on the global routes.
CLOCK_ECO_SCRIPT := $(wildcard flow/$(LEVEL)/clock_eco.tcl)
$(B)/14_eco.hash: $(B)/13_route_repair.odb FORCE
	@flow/stamp.sh $@ '$(call values,$(REPAIR_VARS) $(ROUTE_VARS) MODE_RUNS CTS_DELAY_BUFFER TREE_SKEW_TARGET ECO_MARGINS ECO_LIMIT_MODES)' $(B)/13_route_repair.odb \
	  $(COMMON_INPUTS) $(CORNER_INPUTS) flow/scripts/eco.tcl $(CLOCK_ECO_SCRIPT) $(BLOCK_SHIFT_LATENCY_FILES)

$(B)/14_eco.odb: $(B)/14_eco.hash
	@echo "eco of $(LEVEL)"
	@cp $(B)/13_route_repair.odb $@
	@$(if $(CLOCK_ECO_SCRIPT),$(call run_pnr,$(CLOCK_ECO_SCRIPT),$(LOG_DIR)/14_clock_eco.log) || exit 1; cat $(REPORT_DIR)/clock_eco.rpt)
	@for run in $(MODE_RUNS); do \
	  mode=$${run%%:*}; \
	  TIMING_MODE=$$mode TIMING_SDC=$${run#*:} \
	    $(call run_pnr,flow/scripts/eco.tcl,$(LOG_DIR)/14_eco_$$mode.log) || exit 1; \
	done

$(eval $(call layout_stage,antenna,15_antenna,14_eco.odb,$(ROUTE_VARS),,$(CORNER_INPUTS)))
$(eval $(call layout_stage,fill,16_fill,15_antenna.odb,$(FILL_VARS),,$(CORNER_INPUTS)))

# Final database, the DEF that sign-off reads, the routed netlist and the
# timing of every mode and corner on extracted wires.
FINAL_DIR := $(B)/final
$(FINAL_DIR)/$(DESIGN_NAME).def: $(B)/16_fill.odb flow/scripts/final.tcl $(CONSTRAINT_FILES) $(CORNER_INPUTS)
	@echo "final of $(LEVEL)"
	@mkdir -p $(FINAL_DIR)
	@$(call run_pnr,flow/scripts/final.tcl,$(LOG_DIR)/17_final.log)

$(REPORT_DIR)/final_timing.rpt: $(FINAL_DIR)/$(DESIGN_NAME).def flow/scripts/final_timing.tcl
	@echo "final timing of $(LEVEL)"
	@for run in $(TIMING_RUNS); do \
	  mode=$${run%%:*}; \
	  TIMING_MODE=$$mode TIMING_SDC=$${run#*:} \
	    $(call run_pnr,flow/scripts/final_timing.tcl,$(LOG_DIR)/17_final_timing_$$mode.log) || exit 1; \
	done
	@cd $(REPORT_DIR) && for run in $(TIMING_RUNS); do \
	  mode=$${run%%:*}; echo "mode $$mode"; cat final_timing_$$mode.rpt final_clocks_$$mode.rpt; \
	done > final_timing.rpt
	@cat $@

# Sign-off compares the layout with the netlist of synthesis.
$(B)/synth/$(DESIGN_NAME).v: $(B)/1_synth.v
	@mkdir -p $(dir $@)
	@cp $< $@

# GDS of the final DEF with the cells' own layouts, merged by KLayout
PYTHON_EXE ?= python3
export GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).def flow/scripts/merge_gds.py $(BLOCK_GDS_FILES)
	@echo "gds of $(LEVEL)"
	@$(PYTHON_EXE) flow/scripts/merge_gds.py $< $@ > $(LOG_DIR)/18_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/18_gds.log; exit 1; }
	@tail -n 3 $(LOG_DIR)/18_gds.log

# Views of the routed level for the one above: an abstract, the GDS, and one
# timing view per corner, each written in a session with only that corner
# loaded, so that no view takes another corner's delays.
VIEW_DIR := $(B)/views
VIEW_CORNERS := slow typical fast
$(VIEW_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_DIR)/$(DESIGN_NAME).def flow/scripts/views.tcl $(CONSTRAINT_FILES) $(VIEWS_SDC) $(CORNER_INPUTS)
	@mkdir -p $(VIEW_DIR)
	@VIEW_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) $(call run_pnr,flow/scripts/views.tcl,$(LOG_DIR)/19_views_$*.log)

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(FINAL_DIR)/$(DESIGN_NAME).def flow/scripts/abstract_lef.tcl
	@mkdir -p $(VIEW_DIR)
	@$(call run_pnr,flow/scripts/abstract_lef.tcl,$(LOG_DIR)/19_views_lef.log)

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@cp $< $@

# Clock latency behind each clock pin in shift, one corner a session, which
# the top's clock ECO reads
$(VIEW_DIR)/$(DESIGN_NAME)_shift_latency_%.txt: $(FINAL_DIR)/$(DESIGN_NAME).def flow/scripts/shift_latency.tcl \
    flow/scripts/clock_roots.tcl $(CONSTRAINT_FILES) $(CORNER_INPUTS)
	@mkdir -p $(VIEW_DIR)
	@VIEW_CORNER=$* $(call run_pnr,flow/scripts/shift_latency.tcl,$(LOG_DIR)/19_shift_latency_$*.log)

.PHONY: cts route final gds views routed-picture
routed-picture: $(REPORT_DIR)/layout_routed.png $(REPORT_DIR)/layout_signals.png
cts: $(B)/9_tree_repair.odb
route: $(B)/15_antenna.odb
final: $(FINAL_DIR)/$(DESIGN_NAME).def $(REPORT_DIR)/final_timing.rpt $(B)/synth/$(DESIGN_NAME).v
gds: final $(FINAL_DIR)/$(DESIGN_NAME).gds
views: final $(VIEW_DIR)/$(DESIGN_NAME).lef $(VIEW_DIR)/$(DESIGN_NAME).gds \
       $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib) \
       $(foreach corner,$(SHIFT_LATENCY_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_shift_latency_$(corner).txt)

# picture of the routed level
$(REPORT_DIR)/layout_routed.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/scripts/picture.tcl
	@PICTURE_DEF=$< PICTURE_METAL=1 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
	  > $(LOG_DIR)/picture_routed.log 2>&1 || { tail -n 20 $(LOG_DIR)/picture_routed.log; exit 1; }
	@echo "picture in $@"

$(REPORT_DIR)/layout_signals.png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/scripts/picture.tcl
	@PICTURE_DEF=$< PICTURE_METAL=1 PICTURE_SIGNAL_ONLY=1 PICTURE_TOP_LEVEL=4 PICTURE_RESOLUTION=0.5 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
	  > $(LOG_DIR)/picture_signals.log 2>&1 || { tail -n 20 $(LOG_DIR)/picture_signals.log; exit 1; }
	@echo "picture in $@"
