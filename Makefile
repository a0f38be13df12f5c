# Rinkite-NCB build

include tools/tools.mk

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$(1)

.PHONY: all bench synth-port place-port abstract-port picture-port synth-top place-top picture-top \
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

# top
synth-top:
	@$(call LEVEL_MAKE,ncb_top) synth

place-top: abstract-port
	@$(call LEVEL_MAKE,ncb_top) place

picture-top: abstract-port
	@$(call LEVEL_MAKE,ncb_top) picture

# continuous integration
# The partition runs through global placement and scan stitching, and its
# constraints, supplies, floorplan and chains are checked there.
ci: ci-flow

ci-flow:
	@$(call LEVEL_MAKE,ncb_port) --keep-going ci

# testbench on the RTL, every run or those whose plusargs contain RUN
bench:
	$(run_bench) build/bench/sim $(RUN)

# protocol models
model:
	$(MAKE) -C protocol

clean-port:
	rm -rf build/ncb_port

clean-top:
	rm -rf build/ncb_top
