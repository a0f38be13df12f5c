# Tools behind the flow's steps and how make calls them

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# synthesis: $(1) is the log
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# place and route: $(1) is the script, $(2) the log
# Every run stops at the first Tcl error and exits non-zero.
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)
run_pnr = $(call pnr_command,$(1)) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# simulation, for the bench and test targets
SIM := $(SIM_TOOL) sim
SIM_FLAGS := --seed 1
SIM_VERILATE := $(SIM_TOOL) verilate
run_bench = tools/bench.sh
run_side_bench = tools/side_bench.sh

# equivalence of the stitched netlist, which the flow writes to
# build/LEVEL/equiv/in/net.v, against the RTL
run_equiv = EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_TOOL=$(SYNTH_TOOL) tools/equiv.sh

# SRAM wrapper test in the simulator
run_sram_test = $(SIM) -F tests/sram/sram_wrapper_tb.f --top sram_wrapper_tb $(SIM_FLAGS)

# Timer messages that the hand-off read-back accepts on reading a level's
# constraints. STA-3793: case analysis on test_mode, scan_en and scan_clk
# stops at a partition's pins, because its timing view is written with every
# clock live and holds no gate that a constant could switch.
READBACK_SDC_WAIVERS := STA-3793
