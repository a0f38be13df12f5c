# Flat timing of ncb_top with its partitions in every mode and corner

# The Makefile includes this file. The runs take place in a make of their
# own, to keep the libraries and settings of flow/common.mk out of the
# Makefile's other targets.
ifndef FLAT_SESSION

.PHONY: flat-timing
flat-timing:
	@$(MAKE) --no-print-directory -f flow/checks/flat.mk FLAT_SESSION=1 flat-timing

else

include tools/tools.mk
include flow/common.mk

FLAT_DIR := build/checks/flat
FLAT_MODES := full half shift
FLAT_CORNERS ?= slow fast
FLAT_PARTITIONS := u_port0 u_port1 u_port2 u_port3
FLAT_TIMEOUT ?= 1800

# Final netlists and parasitics of both levels
FLAT_TOP_NETLIST ?= build/ncb_top/final/ncb_top.v
FLAT_TOP_SPEF ?= build/ncb_top/final/ncb_top.spef
FLAT_PORT_NETLIST ?= build/ncb_port/final/ncb_port.v
FLAT_PORT_SPEF ?= build/ncb_port/final/ncb_port.spef

# FLAT_NO_TOP_SPEF=1 leaves out the top's parasitics, for trial runs on a top
# that is not routed yet. The top's wires are then unchecked, and no run can
# pass.
ifeq ($(FLAT_NO_TOP_SPEF),1)
override FLAT_TOP_SPEF :=
endif

# Cell libraries of each corner, Vt by Vt as in the flow
corner_libs = $(subst _SS_,_$(2)_,$(call slow_libs,$(1)))
FLAT_LIBS_slow := $(SLOW_LIB_FILES)
FLAT_LIBS_fast := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),FF))
FLAT_LIBS_typical := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT))

# Inputs of the partition's clock switch that carry data, from its own settings
FLAT_CLOCK_DATA_PINS := $(shell sed -n 's/^export CLOCK_DATA_PINS := //p' flow/ncb_port/config.mk)
ifeq ($(FLAT_CLOCK_DATA_PINS),)
$(error flow/ncb_port/config.mk gives no CLOCK_DATA_PINS)
endif

# Release goal on the thin margin of release 1.2, in ps
FLAT_HOLD_GOAL_shift_fast := 5.0

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).rpt)

.PHONY: flat-timing FORCE
FORCE:

# One router session per mode and corner. Every run is made again, and a run
# that fails leaves its report for the summary, which fails after all have run.
# A run that ends without a verdict of its own is marked ERROR.
$(FLAT_DIR)/%.rpt: FORCE
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $@
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$@ \
	FLAT_SDC=constraints/ncb_top/$$mode.sdc \
	FLAT_LIB_FILES='$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))' \
	FLAT_MACRO_LIB_FILES='$(SRAM_LIB_FILES)' \
	FLAT_LEF_FILES='$(TECH_LEF) $(SC_LEF) $(SRAM_LEF_FILES)' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) \
	FLAT_PARTITIONS='$(FLAT_PARTITIONS)' FLAT_CLOCK_DATA_PINS='$(FLAT_CLOCK_DATA_PINS)' \
	FLAT_HOLD_GOAL='$(FLAT_HOLD_GOAL_$*)' \
	  timeout $(FLAT_TIMEOUT) $(call pnr_command,flow/checks/flat_timing.tcl) > $(FLAT_DIR)/logs/$*.log 2>&1; \
	status=$$?; \
	verdict=$$(sed -n 's/^verdict [^ ]* [^ ]* //p' $@ 2>/dev/null | tail -n 1); \
	if [ $$status -ne 0 ] && { [ -z "$$verdict" ] || [ "$$verdict" = PASS ]; }; then \
	  { echo; grep -m 1 '^Error' $(FLAT_DIR)/logs/$*.log; \
	    echo "verdict $$mode $$corner ERROR (exit $$status, see $(FLAT_DIR)/logs/$*.log)"; } >> $@; \
	fi; \
	tail -n 1 $@

FLAT_ROW := '%-6s %-8s %10s %12s %10s %12s %9s %9s %9s %9s  %s\n'

$(FLAT_DIR)/summary.rpt: $(FLAT_REPORTS) FORCE
	@failed=0; \
	{ \
	  printf $(FLAT_ROW) mode corner setup_wns setup_tns hold_wns hold_tns noc_ins noc_skew lane_ins lane_skew verdict; \
	  printf $(FLAT_ROW) "" "" ps ps ps ps "<=600" "<=100" "<=420" "<=80" ""; \
	  for run in $(FLAT_RUNS); do \
	    report=$(FLAT_DIR)/$$run.rpt; \
	    figures=$$(sed -n 's/^summary //p' $$report 2>/dev/null); \
	    [ -n "$$figures" ] || figures="$${run%_*} $${run#*_} - - - - - - - -"; \
	    verdict=$$(sed -n 's/^verdict [^ ]* [^ ]* //p' $$report 2>/dev/null | tail -n 1); \
	    [ "$$verdict" = PASS ] || failed=$$((failed + 1)); \
	    printf $(FLAT_ROW) $$figures "$${verdict:-ERROR}"; \
	  done; \
	  echo; \
	  echo "The noc_clk targets apply in full and half, and the lane_clk figures are the worst of the four ports."; \
	  $(if $(FLAT_TOP_SPEF),,echo "Trial run without the top's SPEF, so the top's wires are unchecked.";) \
	  if [ $$failed -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL ($$failed of $(words $(FLAT_RUNS)) runs)"; fi; \
	} > $@; \
	cat $@; \
	[ $$failed -eq 0 ]

flat-timing: $(FLAT_DIR)/summary.rpt

endif
