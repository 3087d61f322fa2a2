# Murphi models

MODEL_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_SOURCES := $(MODEL_HOME)/murphi
MODEL_BUILD := $(abspath $(MODEL_HOME)/../build/model)

MODEL_RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# The protocol model runs twice: with as many slots as tags, so writes and
# degraded reads overlap, and with one slot, so commands wait for a slot.
MODEL_RUNS := protocol protocol_one_slot arrival

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.checker) $(MODEL_BUILD)/protocol_one_slot.m

$(MODEL_BUILD):
	mkdir -p $@

# derive the one-slot size
$(MODEL_BUILD)/protocol_one_slot.m: $(MODEL_SOURCES)/protocol.m | $(MODEL_BUILD)
	sed 's/^  SLOTS: 2;$$/  SLOTS: 1;/' $< > $@.tmp
	grep -q '^  SLOTS: 1;$$' $@.tmp
	mv $@.tmp $@

# generate the checkers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCES)/%.m | $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# Run a checker. A time-out, an error, a deadlock or a missing summary fails
# the target, and the log is kept only after a clean run.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* did not finish within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  grep -v 'states explored' $@.tmp | tail -n 60; \
	  echo "model: $* failed (exit $$status), log in $@.tmp"; exit 1; \
	fi; \
	grep 'states, ' $@.tmp | sed 's/^[[:space:]]*/model: $* /'; \
	mv $@.tmp $@
