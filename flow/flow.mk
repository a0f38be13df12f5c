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
CONSTRAINT_FILES := $(if $(FLOW_SDC),$(sort $(wildcard $(CONSTRAINT_DIR)/*.sdc $(CONSTRAINT_DIR)/*.tcl)),$(SDC_FILE))
VIEWS_SDC := $(wildcard $(CONSTRAINT_DIR)/views.sdc)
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
COMMON_INPUTS := $(CONSTRAINT_FILES) flow/scripts/load.tcl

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

$(eval $(call layout_stage,floorplan,2_floorplan,1_synth.v,$(FLOORPLAN_VARS) BLOCK_LEF_FILES BLOCK_LIB_FILES,$(LEVEL_FLOORPLAN_VARS),$(BLOCK_LEF_FILES) $(BLOCK_LIB_FILES)))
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
	@QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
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
