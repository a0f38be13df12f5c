# Netlist simulations of the lane clock switch and of the fixed latencies
# Run from the repository root, for example make -f tb/netlist/rate_switch.mk rate-switch-port

ifndef SIM
include tools/tools.mk
endif

RATE_SWITCH_DIR := build/netlist_sim/rate
LATENCY_NETLIST_DIR := build/netlist_sim/latency

RATE_SWITCH_PORT_NETLIST ?= build/ncb_port/final/ncb_port.v
RATE_SWITCH_TOP_NETLIST ?= $(firstword $(wildcard build/ncb_top/final/ncb_top.v) build/ncb_top/1_synth.v)
RATE_SWITCH_SRAM_MODELS := rtl/macro_models/fakeram_256x128.v rtl/macro_models/fakeregfile_128x64.v

# Cell models
# The platform has models of the regular-Vt cells only. A low-Vt cell has the
# same function as its regular-Vt twin, so its model is the regular one
# renamed, written into the build folder. Fill, tap and decap cells take the
# platform's empty modules.
RATE_SWITCH_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RATE_SWITCH_CELL_NAMES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
                          asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 \
                          asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
RATE_SWITCH_RVT_MODELS := $(foreach name,$(RATE_SWITCH_CELL_NAMES),$(RATE_SWITCH_CELL_DIR)/$(name).v)
RATE_SWITCH_LVT_MODELS := $(foreach name,$(RATE_SWITCH_CELL_NAMES),$(RATE_SWITCH_DIR)/cells/$(name)_lvt.v)
RATE_SWITCH_CELL_MODELS := $(RATE_SWITCH_RVT_MODELS) $(RATE_SWITCH_LVT_MODELS)

$(RATE_SWITCH_DIR)/cells/%_lvt.v: $(RATE_SWITCH_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Rate switches
RATE_SWITCH_TB := tb/netlist/rate_switch_source.sv tb/netlist/rate_switch_monitor.sv tb/netlist/rate_switch_tb.sv
RATE_SWITCH_ARGS ?=

# The bench's tables from the log $(1), or its tail where the bench never got
# that far
define rate_switch_table
	if grep -q '^Rate switches on' $(1); then \
	    sed -n '/^Rate switches on/,$$p' $(1) | grep -v '^ERROR: \|^ *Time: '; \
	else \
	    tail -n 20 $(1); \
	fi
endef

# Fails unless the bench in the log $(1) passed and the runner exited with 0
define rate_switch_pass
	grep -q '^RATE SWITCH PASS' $(1) && [ $$status -eq 0 ] \
	    || { echo "rate switch check failed (exit $$status, $(1))"; exit 1; }
endef

# $(1) run name, $(2) design files, $(3) macros of the testbench
define run_rate_switch
	@mkdir -p $(RATE_SWITCH_DIR)
	@printf '%s\n' $(RATE_SWITCH_CELL_MODELS) $(2) $(RATE_SWITCH_TB) > $(RATE_SWITCH_DIR)/$(1)_files.f
	@echo "rate switches on $(filter %ncb_port.v %ncb_top.v %1_synth.v,$(2)), zero delay"
	@SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_DEFINES="$(3)" tools/netlist_sim.sh \
	    $(RATE_SWITCH_DIR)/$(1).log rate_switch_tb $(RATE_SWITCH_DIR)/$(1)_files.f $(RATE_SWITCH_ARGS); \
	status=$$?; \
	$(call rate_switch_table,$(RATE_SWITCH_DIR)/$(1).log); \
	$(call rate_switch_pass,$(RATE_SWITCH_DIR)/$(1).log)
endef

.PHONY: rate-switch-port rate-switch-top rate-switch-port-sdf latency-netlist

rate-switch-port: $(RATE_SWITCH_LVT_MODELS)
	$(call run_rate_switch,port,$(RATE_SWITCH_PORT_NETLIST),)

rate-switch-top: $(RATE_SWITCH_LVT_MODELS)
	$(call run_rate_switch,top,$(RATE_SWITCH_SRAM_MODELS) $(RATE_SWITCH_TOP_NETLIST) $(RATE_SWITCH_PORT_NETLIST),RATE_SWITCH_TOP)

# Rate switches with the routed delays of the partition
# Each corner's SDF comes from a layout session with the partition's settings,
# so its rule runs in a second make of flow/flow.mk that reads this file too.
RATE_SDF_DIR := build/netlist_sim/rate_sdf
RATE_SDF_CORNERS := slow fast
RATE_SDF_FILE ?= $(RATE_SDF_DIR)/ncb_port_$(1).sdf

ifdef LEVEL
rate-sdf-%:
	@mkdir -p $(RATE_SDF_DIR)
	@echo "SDF of $(LEVEL) at the $* corner"
	@SDF_CORNER=$* SDF_FILE=$(RATE_SDF_DIR)/$(LEVEL)_$*.sdf \
	    $(call run_pnr,flow/scripts/sdf.tcl,$(RATE_SDF_DIR)/$(LEVEL)_$*_sdf.log)
endif

.PRECIOUS: $(RATE_SDF_DIR)/ncb_port_%.sdf
$(RATE_SDF_DIR)/ncb_port_%.sdf: build/ncb_port/17_final.odb build/ncb_port/final/ncb_port.spef flow/scripts/sdf.tcl \
                                $(wildcard constraints/ncb_port/flow.sdc constraints/ncb_port/*.tcl)
	@$(MAKE) --no-print-directory -f flow/flow.mk -f tb/netlist/rate_switch.mk LEVEL=ncb_port rate-sdf-$*

# Each corner takes the outer value of its SDF triples, the later at the slow
# corner and the earlier at the fast one. The enable flops switch up to about
# 0.25 ns after the source edge, so the bench samples them later than in zero
# delay.
RATE_SDF_VALUE_slow := max
RATE_SDF_VALUE_fast := min
RATE_SDF_HALT_SAMPLE_NS := 0.4

# Timing checks
# Every violation is listed in the run's checks.tsv and counted here. Three
# kinds are expected and counted apart:
#  - before the bench releases the first reset at 20 ns, while the flops are
#    still settling out of X
#  - at the first stage of a synchronizer (*.stage1*), whose data comes from
#    another clock
#  - recovery and removal at the second release flop of the clock switch,
#    whose asynchronous set ends at any phase of its source. Its data input
#    holds the set value then, so it cannot go metastable. The cell model
#    checks removal as a hold of the set pin, so a hold counts here too.
# Any other violation fails the run.
RATE_SDF_SETTLE_PS := 20000

# $(1) the checks file, with a header naming its columns
define rate_switch_timing_checks
	{ [ -f $(1) ] || { echo "no timing check report $(1)"; false; }; } && \
	awk -F'\t' -v settle=$(RATE_SDF_SETTLE_PS) ' \
	    NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i; \
	              if (!column["t"] || !column["instance"] || !column["check"]) { print "unreadable header in $(1)"; bad = 1; exit } \
	              next } \
	    { time = $$(column["t"]); instance = $$(column["instance"]); check = $$(column["check"]); total++ } \
	    time < settle { settling++; next } \
	    instance ~ /\.stage1[[$$]/ { synchronizer++; next } \
	    instance ~ /u_clock_switch\.release_[ab]_stage2/ && check ~ /recovery|removal|hold/ { release++; next } \
	    { other++; print "unexpected timing check violation: " $$0 } \
	    END { if (NR == 0) { print "empty timing check report $(1)"; exit 1 } \
	          if (bad) exit 1; \
	          printf "timing check violations: %d, of which %d before %g ns, %d at synchronizer first stages, %d at the release flops, %d unexpected\n", \
	                 total, settling, settle / 1000, synchronizer, release, other; \
	          exit (other > 0) }' $(1)
endef

# $(1) corner
define run_rate_switch_sdf
	@mkdir -p $(RATE_SDF_DIR)
	@printf '%s\n' $(RATE_SWITCH_CELL_MODELS) $(RATE_SWITCH_PORT_NETLIST) $(RATE_SWITCH_TB) > $(RATE_SDF_DIR)/port_$(1)_files.f
	@echo "rate switches on $(RATE_SWITCH_PORT_NETLIST), routed delays at the $(1) corner ($(RATE_SDF_VALUE_$(1)) of each SDF triple)"
	@SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" NETLIST_SDF=$(call RATE_SDF_FILE,$(1)) NETLIST_SDF_SCOPE=rate_switch_tb.dut \
	    NETLIST_SDF_VALUE=$(RATE_SDF_VALUE_$(1)) NETLIST_TCHK_REPORT=$(RATE_SDF_DIR)/port_$(1)_checks.tsv \
	    tools/netlist_sim.sh $(RATE_SDF_DIR)/port_$(1).log rate_switch_tb $(RATE_SDF_DIR)/port_$(1)_files.f \
	    +sdf_corner=$(1) +halt_sample_ns=$(RATE_SDF_HALT_SAMPLE_NS) $(RATE_SWITCH_ARGS); \
	status=$$?; \
	$(call rate_switch_table,$(RATE_SDF_DIR)/port_$(1).log); \
	checks=0; \
	$(call rate_switch_timing_checks,$(RATE_SDF_DIR)/port_$(1)_checks.tsv) || checks=1; \
	$(call rate_switch_pass,$(RATE_SDF_DIR)/port_$(1).log); \
	[ $$checks -eq 0 ] || { echo "timing check failed ($(RATE_SDF_DIR)/port_$(1)_checks.tsv)"; exit 1; }
endef

rate-switch-port-sdf-%: $(RATE_SWITCH_LVT_MODELS) $(RATE_SDF_DIR)/ncb_port_%.sdf
	$(call run_rate_switch_sdf,$*)

# Both corners run, even after a failure at the first.
rate-switch-port-sdf:
	@failed=""; for corner in $(RATE_SDF_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rate-switch-port-sdf-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "rate switches with routed delays failed at:$$failed"; exit 1; fi

# Latencies
# The cell flops and latches start at random values drawn with this seed, as
# in silicon. Started from X, the netlists never bring the links up and the
# top's NoC credit outputs stay unknown, while the RTL bench passes from X.
LATENCY_START_SEED ?= 1

latency-netlist: $(RATE_SWITCH_LVT_MODELS)
	@SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" NETLIST_RANDOM_START=$(LATENCY_START_SEED) \
	    tb/netlist/rate_switch_latency.sh $(LATENCY_NETLIST_DIR) $(RATE_SWITCH_TOP_NETLIST) $(RATE_SWITCH_PORT_NETLIST) $(RATE_SWITCH_CELL_MODELS)
