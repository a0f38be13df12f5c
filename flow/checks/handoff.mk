# Read-back of the hand-off views of both levels

# The Makefile includes this file. The sessions run in a make of their own,
# which keeps the libraries and settings of flow/common.mk out of the
# Makefile's other targets. The views are read as they lie in HANDOFF_DIR and
# never rebuilt, so the target does not depend on the hand-off itself.
ifndef READBACK_SESSION

.PHONY: handoff-check
handoff-check:
	@$(MAKE) --no-print-directory -f flow/checks/handoff.mk READBACK_SESSION=1 HANDOFF_DIR=$(or $(HANDOFF_DIR),build/handoff) handoff-check

else

include tools/tools.mk
include flow/common.mk

HANDOFF_DIR ?= build/handoff
READBACK_REPORT := $(HANDOFF_DIR)/readback.rpt
READBACK_PARTS_DIR := $(HANDOFF_DIR)/readback
READBACK_LEVELS := ncb_port ncb_top
READBACK_CORNERS := slow typical fast
READBACK_TIMEOUT ?= 1800
PYTHON_EXE ?= python3
# no bytecode of the shared LEF reader in the work tree
export PYTHONDONTWRITEBYTECODE := 1
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export HANDOFF_DIR TECH_LEF

# Cell libraries of each corner, Vt by Vt as in the flow. The SRAMs have one
# view for every corner.
corner_libs = $(subst _SS_,_$(2)_,$(call slow_libs,$(1)))
READBACK_LIBS_slow := $(SLOW_LIB_FILES)
READBACK_LIBS_typical := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT))
READBACK_LIBS_fast := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),FF))

# Settings of each level in its timing session
READBACK_LEF_ncb_port := $(TECH_LEF) $(SC_LEF)
READBACK_LEF_ncb_top := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF_FILES)
READBACK_MACRO_LIBS_ncb_port :=
READBACK_MACRO_LIBS_ncb_top := $(SRAM_LIB_FILES)
READBACK_PARTITIONS_ncb_port :=
READBACK_PARTITIONS_ncb_top := u_port0 u_port1 u_port2 u_port3
READBACK_CLOCK_DATA_PINS_ncb_port := $(shell sed -n 's/^export CLOCK_DATA_PINS := //p' flow/ncb_port/config.mk)
READBACK_CLOCK_DATA_PINS_ncb_top :=
ifeq ($(READBACK_CLOCK_DATA_PINS_ncb_port),)
$(error flow/ncb_port/config.mk gives no CLOCK_DATA_PINS)
endif

# Identifiers of the timer's messages on reading the constraints that the
# hand-off accepts, each with its reason, come from the tool settings.
READBACK_SDC_WAIVERS ?=

READBACK_PARTS := $(foreach level,$(READBACK_LEVELS),\
  $(foreach corner,$(READBACK_CORNERS),timing_$(level)_$(corner) ports_$(level)_$(corner)) \
  gds_$(level) pins_$(level))

.PHONY: handoff-check FORCE
FORCE:

# One session a part, run again every time. A part that stops before it has
# written a failure of its own gets one, with the end of its log.
part_level = $(word 2,$(subst _, ,$(1)))_$(word 3,$(subst _, ,$(1)))
part_corner = $(or $(word 4,$(subst _, ,$(1))),-)
part_log = $(READBACK_PARTS_DIR)/$(1).log
close_part = status=$$?; \
  if [ $$status -ne 0 ] && ! grep -qs '^FAIL' $@; then \
    { printf '%-4s  %-8s %-8s %-26s %s\n' FAIL $(call part_level,$(1)) $(call part_corner,$(1)) session \
        "stopped (exit $$status), see $(call part_log,$(1))"; \
      tail -n 5 $(call part_log,$(1)) | awk '{print "      " $$0}'; } >> $@; \
  fi; \
  test -s $@ || printf '%-4s  %-8s %-8s %-26s %s\n' FAIL $(call part_level,$(1)) $(call part_corner,$(1)) session \
    "no findings written, see $(call part_log,$(1))" > $@; \
  ! grep -q '^FAIL' $@

$(READBACK_PARTS_DIR)/timing_%.rpt: FORCE
	@mkdir -p $(READBACK_PARTS_DIR); rm -f $@
	@READBACK_LEVEL=$(call part_level,timing_$*) READBACK_CORNER=$(call part_corner,timing_$*) READBACK_REPORT=$@ \
	READBACK_LEF_FILES='$(READBACK_LEF_$(call part_level,timing_$*))' \
	READBACK_LIB_FILES='$(READBACK_LIBS_$(call part_corner,timing_$*)) $(READBACK_MACRO_LIBS_$(call part_level,timing_$*))' \
	READBACK_PARTITIONS='$(READBACK_PARTITIONS_$(call part_level,timing_$*))' \
	READBACK_CLOCK_DATA_PINS='$(READBACK_CLOCK_DATA_PINS_$(call part_level,timing_$*))' \
	READBACK_SDC_WAIVERS='$(READBACK_SDC_WAIVERS)' \
	  timeout $(READBACK_TIMEOUT) $(call pnr_command,flow/checks/handoff_timing.tcl) > $(call part_log,timing_$*) 2>&1; \
	$(call close_part,timing_$*)

$(READBACK_PARTS_DIR)/ports_%.rpt: FORCE
	@mkdir -p $(READBACK_PARTS_DIR); rm -f $@
	@READBACK_LEVEL=$(call part_level,ports_$*) READBACK_CORNER=$(call part_corner,ports_$*) READBACK_REPORT=$@ \
	  timeout $(READBACK_TIMEOUT) $(call pnr_command,flow/checks/handoff_ports.tcl) > $(call part_log,ports_$*) 2>&1; \
	$(call close_part,ports_$*)

$(READBACK_PARTS_DIR)/gds_%.rpt: FORCE
	@mkdir -p $(READBACK_PARTS_DIR); rm -f $@
	@$(PYTHON_EXE) flow/checks/handoff_gds.py $(HANDOFF_DIR)/$* $* $@ > $(call part_log,gds_$*) 2>&1; \
	$(call close_part,gds_$*)

$(READBACK_PARTS_DIR)/pins_%.rpt: FORCE
	@mkdir -p $(READBACK_PARTS_DIR); rm -f $@
	@python3 flow/checks/handoff_pins.py $(HANDOFF_DIR)/$* $* $@ > $(call part_log,pins_$*) 2>&1; \
	$(call close_part,pins_$*)

# Every part runs, one after the other, and the check fails once all have.
# The summary shows the slack figures and every failure.
handoff-check:
	@mkdir -p $(READBACK_PARTS_DIR); rm -f $(READBACK_PARTS_DIR)/make.log
	@for part in $(READBACK_PARTS); do \
	  $(MAKE) --no-print-directory -f flow/checks/handoff.mk READBACK_SESSION=1 HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(READBACK_PARTS_DIR)/$$part.rpt >> $(READBACK_PARTS_DIR)/make.log 2>&1 || true; \
	  test -s $(READBACK_PARTS_DIR)/$$part.rpt || echo "FAIL  $$part no findings written" > $(READBACK_PARTS_DIR)/$$part.rpt; \
	done; \
	{ echo "Read-back of the hand-off views in $(HANDOFF_DIR)"; \
	  echo "Slack is reported here, and judged by sign-off and the flat timing across the levels."; echo; \
	  cat $(foreach part,$(READBACK_PARTS),$(READBACK_PARTS_DIR)/$(part).rpt); } > $(READBACK_REPORT); \
	grep -e '^FAIL' -e ' slack ' $(READBACK_REPORT); \
	passed=`grep -c '^PASS' $(READBACK_REPORT)`; failed=`grep -c '^FAIL' $(READBACK_REPORT)`; \
	echo "hand-off read-back: $$passed pass, $$failed fail, findings in $(READBACK_REPORT)"; \
	[ $$failed -eq 0 ]

endif
