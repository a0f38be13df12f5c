# Model checks of the link protocol

BUILD ?= ../build/protocol
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

# The message model runs once with NoC resets at end 0 and once at end 1
MODELS := link_messages.reset0 link_messages.reset1 replay_pipeline

.PHONY: all recovery clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.pass)

# Traffic must drain once faults stop. This run is not part of all, because
# it fails on the restart rule of the specification (see the models document).
recovery: $(BUILD)/link_messages.recovery.pass

$(BUILD)/replay_pipeline.m: replay_pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/link_messages.reset%.m: link_messages.m
	@mkdir -p $(BUILD)
	sed 's/^  NOC_RESET_END: .*;/  NOC_RESET_END: $*;/' $< > $@
	@grep -q "^  NOC_RESET_END: $*;" $@ || { echo "NOC_RESET_END not set in $@"; exit 1; }

$(BUILD)/link_messages.recovery.m: link_messages.m
	@mkdir -p $(BUILD)
	sed 's/^  NOC_RESET_END: .*;/  NOC_RESET_END: 1;/; s/^  RECOVERY: .*;/  RECOVERY: true;/' $< > $@
	@grep -q "^  RECOVERY: true;" $@ || { echo "RECOVERY not set in $@"; exit 1; }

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

clean:
	rm -rf $(BUILD)
