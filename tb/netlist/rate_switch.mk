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

# $(1) run name, $(2) design files, $(3) macros of the testbench
define run_rate_switch
	@mkdir -p $(RATE_SWITCH_DIR)
	@printf '%s\n' $(RATE_SWITCH_CELL_MODELS) $(2) $(RATE_SWITCH_TB) > $(RATE_SWITCH_DIR)/$(1)_files.f
	@echo "rate switches on $(filter %ncb_port.v %ncb_top.v %1_synth.v,$(2)), zero delay"
	@SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_DEFINES="$(3)" tools/netlist_sim.sh \
	    $(RATE_SWITCH_DIR)/$(1).log rate_switch_tb $(RATE_SWITCH_DIR)/$(1)_files.f $(RATE_SWITCH_ARGS); \
	status=$$?; \
	if grep -q '^Rate switches on' $(RATE_SWITCH_DIR)/$(1).log; then \
	    sed -n '/^Rate switches on/,$$p' $(RATE_SWITCH_DIR)/$(1).log | grep -v '^ERROR: \|^ *Time: '; \
	else \
	    tail -n 20 $(RATE_SWITCH_DIR)/$(1).log; \
	fi; \
	grep -q '^RATE SWITCH PASS' $(RATE_SWITCH_DIR)/$(1).log && [ $$status -eq 0 ] \
	    || { echo "rate switch check failed (exit $$status, $(RATE_SWITCH_DIR)/$(1).log)"; exit 1; }
endef

.PHONY: rate-switch-port rate-switch-top latency-netlist

rate-switch-port: $(RATE_SWITCH_LVT_MODELS)
	$(call run_rate_switch,port,$(RATE_SWITCH_PORT_NETLIST),)

rate-switch-top: $(RATE_SWITCH_LVT_MODELS)
	$(call run_rate_switch,top,$(RATE_SWITCH_SRAM_MODELS) $(RATE_SWITCH_TOP_NETLIST) $(RATE_SWITCH_PORT_NETLIST),RATE_SWITCH_TOP)

# Latencies
# The cell flops and latches start at random values drawn with this seed, as
# in silicon. Started from X, the netlists never bring the links up and the
# top's NoC credit outputs stay unknown, while the RTL bench passes from X.
LATENCY_START_SEED ?= 1

latency-netlist: $(RATE_SWITCH_LVT_MODELS)
	@SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" NETLIST_RANDOM_START=$(LATENCY_START_SEED) \
	    tb/netlist/rate_switch_latency.sh $(LATENCY_NETLIST_DIR) $(RATE_SWITCH_TOP_NETLIST) $(RATE_SWITCH_PORT_NETLIST) $(RATE_SWITCH_CELL_MODELS)
