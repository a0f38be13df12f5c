# Rinkite-NCB build

include tools/tools.mk

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$(1)

.PHONY: all bench sram-test skew-bench power-up-bench ci-lock ci-function ci-early synth-port place-port abstract-port picture-port cts-port route-port \
        final-port gds-port views-port synth-top place-top picture-top cts-top route-top final-top gds-top \
        ci ci-flow model clean-port clean-top

all: place-top

# partition
synth-port:
	@$(call LEVEL_MAKE,ncb_port) synth

place-port:
	@$(call LEVEL_MAKE,ncb_port) place

abstract-port:
	@$(call LEVEL_MAKE,ncb_port) abstract

picture-port:
	@$(call LEVEL_MAKE,ncb_port) picture

cts-port:
	@$(call LEVEL_MAKE,ncb_port) cts

route-port:
	@$(call LEVEL_MAKE,ncb_port) route

final-port:
	@$(call LEVEL_MAKE,ncb_port) final

gds-port:
	@$(call LEVEL_MAKE,ncb_port) gds

views-port:
	@$(call LEVEL_MAKE,ncb_port) views

# top
synth-top:
	@$(call LEVEL_MAKE,ncb_top) synth

place-top: views-port
	@$(call LEVEL_MAKE,ncb_top) place

picture-top: views-port
	@$(call LEVEL_MAKE,ncb_top) picture

cts-top: views-port
	@$(call LEVEL_MAKE,ncb_top) cts

route-top: views-port
	@$(call LEVEL_MAKE,ncb_top) route

final-top: views-port
	@$(call LEVEL_MAKE,ncb_top) final

gds-top: views-port
	@$(call LEVEL_MAKE,ncb_top) gds

# continuous integration
# The partition runs through global placement and scan stitching, and its
# constraints, supplies, floorplan and chains are checked there.
SIGNOFF ?= signoff
CI_DIR := build/ci

ci: ci-lock sram-test skew-bench power-up-bench ci-function ci-flow ci-early

ci-lock:
	$(SIGNOFF) lock

# testbench, coverage and mutants on the RTL; the partition is tested where
# it stands in the top's bench
ci-function:
	$(SIGNOFF) run signoff/ncb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/ncb_top_function
	$(SIGNOFF) run signoff/ncb_port.toml --only lock,design,bench --out $(CI_DIR)/ncb_port_function

# constraints and taps of each level before routing: the partition on its
# stitched placement, the top on its synthesized netlist
ci-early: ci-flow synth-top
	$(SIGNOFF) run signoff/ncb_port.toml --early build/ncb_port/6_scan_stitch.def --out $(CI_DIR)/ncb_port_early
	$(SIGNOFF) run signoff/ncb_top.toml --early build/ncb_top/1_synth.v --out $(CI_DIR)/ncb_top_early

ci-flow:
	@$(call LEVEL_MAKE,ncb_port) --keep-going ci

# testbench on the RTL, every run or those whose plusargs contain RUN
bench:
	$(run_bench) build/bench/sim $(RUN)

# SRAM wrappers and the project's own SRAM models
sram-test:
	$(run_sram_test)

# the partition at DESKEW_DEPTH 6 against lane skew of three and four words
skew-bench:
	$(run_side_bench) tb/port ncb_port_skew_tb build/skew_bench/sim $(RUN)

# event counters after a power-up with lane_clk stopped, from set start states
power-up-bench:
	$(run_side_bench) tb/power_up ncb_power_up_tb build/power_up_bench/sim $(RUN)

# protocol models
model:
	$(MAKE) -C protocol

# sign-off
# Every level is rebuilt to GDS, the sign-off command runs on each, and the
# project's own checks follow: layout and clock figures per level, flat
# timing across the levels, the scan shift and reset simulations, and the
# netlist rate switches. Every part runs even after a failure, and the
# target fails if any part did.
include flow/checks/checks.mk
include flow/checks/flat.mk
include tb/netlist/netlist.mk
include tb/netlist/rate_switch.mk
include flow/checks/handoff.mk

SIGNOFF_DIR := build/signoff
SIGNOFF_PARTS := skew-bench power-up-bench signoff-port signoff-top own-checks flat-timing scan-shift-port scan-shift-top netlist-bench \
                 reset-known rate-switch-port rate-switch-port-sdf rate-switch-top latency-netlist model

.PHONY: signoff signoff-port signoff-top handoff views-top
signoff:
	@failed=""; for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-port: views-port
	$(SIGNOFF) run signoff/ncb_port.toml --out $(SIGNOFF_DIR)/ncb_port

signoff-top: gds-top
	$(SIGNOFF) run signoff/ncb_top.toml --out $(SIGNOFF_DIR)/ncb_top

# hand-off views of both levels
HANDOFF_DIR := build/handoff
views-top: views-port
	@$(call LEVEL_MAKE,ncb_top) views

handoff: views-port views-top
	@rm -rf $(HANDOFF_DIR)
	@for level in ncb_port ncb_top; do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp build/$$level/views/$$level.gds build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib \
	    build/$$level/final/$$level.v build/$$level/final/$$level.spef $(HANDOFF_DIR)/$$level/ || exit 1; \
	  cp -r constraints/$$level $(HANDOFF_DIR)/$$level/constraints || exit 1; \
	  python3 flow/scripts/black_box.py build/$$level/final/$$level.v $$level $(HANDOFF_DIR)/$$level/$${level}_bb.v || exit 1; \
	  python3 flow/scripts/pin_order.py build/$$level/final/$$level.def $(HANDOFF_DIR)/$$level/$${level}_pins.csv || exit 1; \
	done
	@echo "hand-off views in $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory handoff-check

clean-port:
	rm -rf build/ncb_port

clean-top:
	rm -rf build/ncb_top
