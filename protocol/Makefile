# Model checks of the link protocol

BUILD ?= ../build/protocol
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

# Constants of each message model run
reset0    := NOC_RESET_END=0
reset1    := NOC_RESET_END=1
recovery0 := NOC_RESET_END=0 RECOVERY=true SLOTS=1 CREDIT_SIZE=2
recovery1 := NOC_RESET_END=1 RECOVERY=true SLOTS=1 CREDIT_SIZE=2

RUNS := reset0 reset1 recovery0 recovery1
MODELS := $(RUNS:%=link_messages.%) replay_pipeline

.PHONY: all recovery armed-flag clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.pass)

recovery: $(BUILD)/link_messages.recovery0.pass $(BUILD)/link_messages.recovery1.pass

# The armed flag without restart numbers must still show both faults of a
# second NoC reset inside one restart, so this target passes only when each
# run stops on its own error.
armed-flag: $(BUILD)/link_messages.armed.reset1.fault $(BUILD)/link_messages.armed.recovery0.fault

fault.reset1    := flit delivered out of order or twice
fault.recovery0 := liveness property .* violated

$(BUILD)/replay_pipeline.m: replay_pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

# A constant that is not found in the model stops the run.
$(BUILD)/link_messages.%.m: link_messages.m
	@mkdir -p $(BUILD)
	@test -n "$($(lastword $(subst ., ,$*)))" || { echo "no run named $*"; exit 1; }
	cp $< $@.tmp
	@for setting in $($(lastword $(subst ., ,$*))) $(if $(findstring armed.,$*),RESTART_NUMBER=false); do \
	  name=$${setting%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$$name not set in $@"; rm -f $@.tmp; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that is cut off by the time limit, or whose log lacks the verdict,
# fails the same way as a run that finds an error.
$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	@grep -E "states, .* rules fired" $(BUILD)/$*.log | tee $@

$(BUILD)/%.fault: $(BUILD)/%
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -ne 124 || { echo "$* timed out"; exit 1; }
	@! grep -q "No error found" $(BUILD)/$*.log || { echo "$* found no error"; exit 1; }
	@grep -E -i -m 1 "$(fault.$(lastword $(subst ., ,$*)))" $(BUILD)/$*.log | tee $@ | grep -q . || { tail -n 40 $(BUILD)/$*.log; exit 1; }

clean:
	rm -rf $(BUILD)
