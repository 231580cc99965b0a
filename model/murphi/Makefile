BUILD ?= $(abspath ../../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIMEOUT ?= 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off --colour off

MODELS := dvmp_messages dvmp_pipeline

.PHONY: all broken clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a verifier passes only when it exits 0 within the time-out and reports no error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(BUILD)/$*.log; echo "$*: failed (see $(BUILD)/$*.log)"; exit 1; fi
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1 | tee $@

# copies with one rule broken, each of which must fail
BROKEN := messages_uncounted_window pipeline_early_free pipeline_slow_sync

$(BUILD)/messages_uncounted_window.m: dvmp_messages.m | $(BUILD)
	sed 's/if d = 0 & next_seq\[t\] != expected\[t\] then/if next_seq[t] != expected[t] then/' $< > $@
	! cmp -s $< $@

$(BUILD)/pipeline_early_free.m: dvmp_pipeline.m | $(BUILD)
	sed 's/s.tracker\[x\].state = RELEASE & forall u: Target do !s.tracker\[x\].held\[u\] endforall/s.tracker[x].state = RELEASE/' $< > $@
	! cmp -s $< $@

$(BUILD)/pipeline_slow_sync.m: dvmp_pipeline.m | $(BUILD)
	sed 's/if s.sync_slot.remaining = 0 then/if s.sync_slot.remaining = 0 \& sync_age = 2 then/' $< > $@
	! cmp -s $< $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	rm -f $@
	status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ] || [ $$status -eq 0 ]; then echo "$*: broken copy was not caught"; exit 1; fi; \
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1 | tee $@
	test -s $@

broken: $(BROKEN:%=$(BUILD)/%.fail)

clean:
	rm -rf $(BUILD)
