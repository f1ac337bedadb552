RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../../build/model)

MODELS := mxu_messages mxu_fault_pipe

# each rule of the specification switched off, with the model it breaks
CHECKS := \
	mxu_messages:LOAD_AFTER_RESERVE \
	mxu_messages:STORE_AFTER_ALL_PAGES \
	mxu_messages:EPOCH_CHECK \
	mxu_messages:WALKER_SYNC \
	mxu_fault_pipe:SLOT_STALL \
	mxu_fault_pipe:FILL_MATCH \
	mxu_fault_pipe:EPOCH_CHECK

# a waiting tile can hold every activation group only when one slot is full
EXTRA_mxu_messages_LOAD_AFTER_RESERVE := -e 's/^  SLOTS: 2;/  SLOTS: 1;/' -e 's/^  GROUPS: 2;/  GROUPS: 1;/'

DEADLOCK_mxu_messages := stuck
DEADLOCK_mxu_fault_pipe := off

.PHONY: model model-checks clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

model-checks: $(foreach c,$(CHECKS),$(BUILD)/$(subst :,-no-,$(c)).log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	grep -A 2 "State Space Explored" $@

# a rule switched off must give a counterexample
define check_rule
$(BUILD)/$(1)-no-$(2).m: $(1).m
	mkdir -p $(BUILD)
	sed -e 's/^  $(2): 1;/  $(2): 0;/' $(EXTRA_$(1)_$(2)) $$< > $$@
	grep -q '^  $(2): 0;' $$@

$(BUILD)/$(1)-no-$(2).c: $(BUILD)/$(1)-no-$(2).m
	$(RUMUR) --deadlock-detection $(DEADLOCK_$(1)) --threads $(THREADS) --pack-state off --output $$@ $$<

$(BUILD)/$(1)-no-$(2).log: $(BUILD)/$(1)-no-$(2)
	if timeout $(LIMIT) $$< > $$@ 2>&1; then echo "$(1) without $(2) found no error"; exit 1; fi
	grep -q "error(s) found" $$@ || { echo "$(1) without $(2) did not finish"; exit 1; }
	grep -m 2 -A 2 "error trace for" $$@
endef

$(foreach c,$(CHECKS),$(eval $(call check_rule,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))))))

clean:
	rm -rf $(BUILD)
