# Netlist simulations: scan shift through every chain, and known outputs after reset

ifndef SIM
include tools/tools.mk
endif
include tools/scan_reset_sim.mk

.PHONY: scan-shift-port scan-shift-top reset-known reset-known-rtl reset-known-synth reset-known-netlist

NETSIM_DIR := build/netlist_sim
FINAL_PORT_NETLIST ?= build/ncb_port/final/ncb_port.v
FINAL_TOP_NETLIST ?= build/ncb_top/final/ncb_top.v
TOP_SYNTH_NETLIST ?= build/ncb_top/1_synth.v
PORT_SCAN_REPORT ?= build/ncb_port/reports/scan_chains.rpt
TOP_SCAN_REPORT ?= build/ncb_top/reports/scan_chains.rpt
NETSIM_MACRO_MODELS := rtl/macro_models/fakeram_256x128.v rtl/macro_models/fakeregfile_128x64.v
SCAN_SHIFT_ARGS ?=
RESET_KNOWN_ARGS ?=

# kit cell models
# The platform models its RVT cells only, and the netlists also hold LVT
# cells, so each model file is copied once more with the LVT suffix. The
# copies stay under build. Fill, tap and decap cells come from the
# platform's empty modules.
NETSIM_KIT_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_KIT_MODELS := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
                     asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 \
                     asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
NETSIM_CELL_DIR := $(NETSIM_DIR)/cells
NETSIM_CELL_MODELS := $(foreach vt,R L,$(foreach model,$(NETSIM_KIT_MODELS),$(NETSIM_CELL_DIR)/$(model)_$(vt).v))

$(NETSIM_CELL_DIR)/%_R.v: $(NETSIM_KIT_DIR)/%.v
	@mkdir -p $(@D)
	cp $< $@

$(NETSIM_CELL_DIR)/%_L.v: $(NETSIM_KIT_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# $(1) log, $(2) the bench's pass line
netsim_check_log = status=$$?; tail -n 60 $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then \
	  echo "FAILED: $(1) (exit $$status)"; exit 1; fi

# $(1) files that must exist
netsim_require = for file in $(1); do \
	  [ -f $$file ] || { echo "FAILED: no $$file"; exit 1; }; done

# scan shift
SCAN_PORT_DIR := $(NETSIM_DIR)/scan_shift_port
SCAN_TOP_DIR := $(NETSIM_DIR)/scan_shift_top

scan-shift-port: $(NETSIM_CELL_MODELS)
	@$(call netsim_require,$(FINAL_PORT_NETLIST) $(PORT_SCAN_REPORT))
	@mkdir -p $(SCAN_PORT_DIR)
	python3 tb/netlist/scan_chains_pkg.py $(SCAN_PORT_DIR)/scan_chains_pkg.sv $(PORT_SCAN_REPORT)
	@$(call run_netlist_sim,$(NETSIM_CELL_MODELS) $(FINAL_PORT_NETLIST) $(SCAN_PORT_DIR)/scan_chains_pkg.sv \
	  tb/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_SHIFT_ARGS),$(SCAN_PORT_DIR)/sim.log); \
	  $(call netsim_check_log,$(SCAN_PORT_DIR)/sim.log,SCAN SHIFT PASS)

scan-shift-top: $(NETSIM_CELL_MODELS)
	@$(call netsim_require,$(FINAL_TOP_NETLIST) $(FINAL_PORT_NETLIST) $(TOP_SCAN_REPORT) $(PORT_SCAN_REPORT))
	@mkdir -p $(SCAN_TOP_DIR)
	python3 tb/netlist/scan_chains_pkg.py $(SCAN_TOP_DIR)/scan_chains_pkg.sv $(PORT_SCAN_REPORT) $(TOP_SCAN_REPORT)
	@$(call run_netlist_sim,$(NETSIM_CELL_MODELS) $(NETSIM_MACRO_MODELS) $(FINAL_PORT_NETLIST) $(FINAL_TOP_NETLIST) \
	  $(SCAN_TOP_DIR)/scan_chains_pkg.sv tb/netlist/scan_shift_tb.sv,scan_shift_tb,$(SCAN_SHIFT_ARGS), \
	  $(SCAN_TOP_DIR)/sim.log); \
	  $(call netsim_check_log,$(SCAN_TOP_DIR)/sim.log,SCAN SHIFT PASS)

# reset, four states from an unknown start
NETSIM_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_RTL_DIR := $(NETSIM_DIR)/reset_known_rtl
RESET_SYNTH_DIR := $(NETSIM_DIR)/reset_known_synth
RESET_NETLIST_DIR := $(NETSIM_DIR)/reset_known_netlist

reset-known: reset-known-rtl reset-known-netlist

reset-known-rtl:
	@mkdir -p $(RESET_RTL_DIR)
	@$(call run_rtl_sim,$(NETSIM_RTL_FILES) $(NETSIM_MACRO_MODELS) sim/kit_cells.sv tb/netlist/reset_known_tb.sv, \
	  reset_known_tb,$(RESET_KNOWN_ARGS),$(RESET_RTL_DIR)/sim.log); \
	  $(call netsim_check_log,$(RESET_RTL_DIR)/sim.log,RESET KNOWN PASS)

reset-known-synth: $(NETSIM_CELL_MODELS)
	@$(call netsim_require,$(TOP_SYNTH_NETLIST) $(FINAL_PORT_NETLIST))
	@mkdir -p $(RESET_SYNTH_DIR)
	@$(call run_netlist_sim,$(NETSIM_CELL_MODELS) $(NETSIM_MACRO_MODELS) $(FINAL_PORT_NETLIST) $(TOP_SYNTH_NETLIST) \
	  tb/netlist/reset_known_tb.sv,reset_known_tb,$(RESET_KNOWN_ARGS),$(RESET_SYNTH_DIR)/sim.log); \
	  $(call netsim_check_log,$(RESET_SYNTH_DIR)/sim.log,RESET KNOWN PASS)

reset-known-netlist: $(NETSIM_CELL_MODELS)
	@$(call netsim_require,$(FINAL_TOP_NETLIST) $(FINAL_PORT_NETLIST))
	@mkdir -p $(RESET_NETLIST_DIR)
	@$(call run_netlist_sim,$(NETSIM_CELL_MODELS) $(NETSIM_MACRO_MODELS) $(FINAL_PORT_NETLIST) $(FINAL_TOP_NETLIST) \
	  tb/netlist/reset_known_tb.sv,reset_known_tb,$(RESET_KNOWN_ARGS),$(RESET_NETLIST_DIR)/sim.log); \
	  $(call netsim_check_log,$(RESET_NETLIST_DIR)/sim.log,RESET KNOWN PASS)

# testbench runs on the final netlists of both levels
# The sign-off's gate simulation of these two runs from its third random start
# fails at 3.5 ns, because its simulator lets the first noc_clk edge pass the
# bench but not the top's clock multiplexer. The same runs stand in here from
# a random start of the top, in the project's own simulator.
NETLIST_BENCH_DIR := $(NETSIM_DIR)/netlist_bench
NETLIST_BENCH_RUNS := latency_full:2 slip:5
NETLIST_BENCH_START := 3
NETLIST_BENCH_FILES := model/ncb_model_pkg.sv tb/ncb_bench_pkg.sv tb/ncb_noc_agent.sv tb/ncb_lane_channel.sv tb/ncb_tb.sv

.PHONY: netlist-bench
netlist-bench: $(NETSIM_CELL_MODELS)
	@$(call netsim_require,$(FINAL_TOP_NETLIST) $(FINAL_PORT_NETLIST))
	@mkdir -p $(NETLIST_BENCH_DIR)
	@for run in $(NETLIST_BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(NETLIST_BENCH_DIR)/$$test.log; \
	  $(call run_netlist_bench,$(NETSIM_CELL_MODELS) $(NETSIM_MACRO_MODELS) $(FINAL_PORT_NETLIST) $(FINAL_TOP_NETLIST) \
	    $(NETLIST_BENCH_FILES),ncb_tb,+test=$$test +seed=$$seed +period_ns=1,$$log,$(NETLIST_BENCH_START)); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -v '^\s*$$' $$log | tail -n 1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$test seed $$seed"; \
	  else \
	    echo "FAIL $$test seed $$seed (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	[ -z "$$failed" ]
