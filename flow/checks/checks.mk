# Layout checks of our own, with reports under build/checks/LEVEL

CHECK_LEVELS := ncb_port ncb_top
own_checks_make = $(MAKE) --no-print-directory -f flow/checks/checks.mk CHECK_LEVEL=$(1)

.PHONY: own-checks $(addprefix own-checks-,$(CHECK_LEVELS))

ifeq ($(CHECK_LEVEL),)

# Every level runs, even after a failure in the one before.
own-checks:
	@status=0; for level in $(CHECK_LEVELS); do $(call own_checks_make,$$level) level-checks || status=1; done; exit $$status

$(addprefix own-checks-,$(CHECK_LEVELS)): own-checks-%:
	@$(call own_checks_make,$*) level-checks

else

include tools/tools.mk
include flow/common.mk
include flow/$(CHECK_LEVEL)/config.mk

CHECK_OUT := build/checks/$(CHECK_LEVEL)
LOG_DIR := $(CHECK_OUT)/logs

# inputs, which a test can point elsewhere
export CHECK_DEF ?= build/$(CHECK_LEVEL)/final/$(CHECK_LEVEL).def
export CHECK_SPEF ?= build/$(CHECK_LEVEL)/final/$(CHECK_LEVEL).spef
CHECK_START ?= build/$(CHECK_LEVEL)/2_floorplan.odb
CHECK_CONSTRAINTS ?= constraints/$(CHECK_LEVEL)

# The Vt count reads every Vt's cells, not only those the flow uses, so that
# an SLVT cell in the layout is counted rather than left unresolved.
export CHECK_CELL_LEF := $(foreach tag,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export PLATFORM_DIR TECH_LEF MACRO_LEF_FILES BLOCK_LEF_FILES

# Liberty by corner, Vt by Vt as in the flow
corner_lib_files = $(foreach vt,$(VT_LIST),$(subst _SS_,_$(1)_,$(call slow_libs,$(vt)))) \
                   $(MACRO_LIB_FILES) $(subst _slow.lib,_$(2).lib,$(BLOCK_LIB_FILES))
CHECK_MODES := full half shift
CHECK_CORNERS := slow fast

CHECK_REPORTS := $(CHECK_OUT)/vt.rpt $(CHECK_OUT)/utilization_floorplan.rpt $(CHECK_OUT)/utilization_final.rpt \
                 $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/clocks_$(mode)_$(corner).rpt)) \
                 $(CHECK_OUT)/clock_slew.rpt
ifeq ($(CHECK_LEVEL),ncb_top)
CHECK_REPORTS += $(CHECK_OUT)/channels.rpt
endif

# One session of the router per check, with settings in $(3). Its report is
# printed whether the check passes or not. A run that stops without a verdict
# gets a failure and the end of its log added to the report.
run_check = rm -f $(2); mkdir -p $(LOG_DIR); \
  $(3) CHECK_REPORT=$(2) $(call pnr_command,flow/checks/$(1).tcl) > $(LOG_DIR)/$(notdir $(basename $(2))).log 2>&1; \
  status=$$?; if [ $$status -ne 0 ] && ! grep -qs '^FAIL' $(2); then \
    echo "FAIL  the check stopped before its verdict, see $(LOG_DIR)/$(notdir $(basename $(2))).log" >> $(2); \
    tail -n 5 $(LOG_DIR)/$(notdir $(basename $(2))).log | sed 's/^/      /' >> $(2); fi; \
  cat $(2); exit $$status

.PHONY: level-checks FORCE
FORCE:

# Each check runs on its own, and the level fails once all have run.
level-checks:
	@status=0; for report in $(CHECK_REPORTS); do $(MAKE) --no-print-directory -f flow/checks/checks.mk $$report || status=1; done; \
	  for report in $(CHECK_REPORTS); do test -f $$report || echo "FAIL  no report $$report"; done; \
	  echo "own checks of $(CHECK_LEVEL): `cat $(CHECK_REPORTS) 2>/dev/null | grep -c '^pass'` pass, `cat $(CHECK_REPORTS) 2>/dev/null | grep -c '^FAIL'` fail"; \
	  exit $$status

# The whole bridge's Vt share at the top takes the partition's own count.
ifeq ($(CHECK_LEVEL),ncb_top)
$(CHECK_OUT)/vt.rpt: export CHECK_PARTITION_VT := build/checks/ncb_port/vt.rpt
$(CHECK_OUT)/vt.rpt: export CHECK_PARTITION_DEF := build/ncb_port/final/ncb_port.def
endif
$(CHECK_OUT)/vt.rpt: FORCE
	@$(call run_check,vt_share,$@)

$(CHECK_OUT)/utilization_floorplan.rpt: FORCE
	@$(call run_check,utilization,$@,CHECK_STAGE=floorplan CHECK_LAYOUT=$(CHECK_START))

$(CHECK_OUT)/utilization_final.rpt: FORCE
	@$(call run_check,utilization,$@,CHECK_STAGE=final CHECK_LAYOUT=$(CHECK_DEF))

$(CHECK_OUT)/channels.rpt: FORCE
	@$(call run_check,channels,$@)

# one session per mode and corner
$(CHECK_OUT)/clocks_%.rpt: FORCE
	@$(call run_check,clock_trees,$@,CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=$(CHECK_CONSTRAINTS)/$(word 1,$(subst _, ,$*)).sdc \
	  CHECK_LIB_FILES="$(if $(filter %_slow,$*),$(call corner_lib_files,SS,slow),$(call corner_lib_files,FF,fast))")

# Clock-path slew has a limit only where the constraints set one with
# set_max_transition -clock_path, and this flow has no measurement for it.
CONSTRAINT_SOURCES = $(wildcard $(CHECK_CONSTRAINTS)/*.sdc $(CHECK_CONSTRAINTS)/*.tcl)
$(CHECK_OUT)/clock_slew.rpt: FORCE
	@mkdir -p $(CHECK_OUT); \
	  { echo "$(CHECK_LEVEL), clock-path slew in $(CHECK_CONSTRAINTS)"; \
	    if [ -z "$(CONSTRAINT_SOURCES)" ]; then \
	      echo "FAIL  clock-path slew: no constraints in $(CHECK_CONSTRAINTS)"; \
	    elif limits=`grep -n -e '-clock_path' $(CONSTRAINT_SOURCES) | grep set_max_transition`; then \
	      echo "FAIL  clock-path slew: a limit is set and no check measures it"; echo "$$limits" | sed 's/^/      /'; \
	    else \
	      echo "pass  clock-path slew: not required, no set_max_transition -clock_path in the constraints"; \
	    fi; } > $@; cat $@; ! grep -q '^FAIL' $@

endif
