# Model checks of the link protocol

BUILD ?= ../build/protocol
MODELS := link_messages replay_pipeline
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

.PHONY: all clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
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
