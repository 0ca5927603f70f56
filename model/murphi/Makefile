# Murphi models of the history replay and the accumulator pipeline

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= ../../build/murphi
RUMUR ?= rumur
RUMURFLAGS ?= --threads 1
CC := cc
CFLAGS := -O2 -mcx16

.PHONY: all history_replay accumulator history_replay_no_stop rumur

all: history_replay accumulator

.SECONDARY:

history_replay accumulator: %: $(BUILD)/%
	$(BUILD)/$* | tee $(BUILD)/$*.log

# Same model without the history write stop. It must fail: the capture
# writer overruns the replay window while a later fine pass still needs it.
history_replay_no_stop: $(BUILD)/history_replay_no_stop
	$(BUILD)/$@ | tee $(BUILD)/$@.log

$(BUILD)/history_replay_no_stop.m: history_replay.m | $(BUILD)
	sed 's/^  WRITE_STOP: true;$$/  WRITE_STOP: false;/' $< > $@
	grep -q '^  WRITE_STOP: false;$$' $@

$(BUILD)/%.c: %.m | $(BUILD) rumur
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | rumur
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

# rumur is a Debian package
rumur:
	@command -v $(RUMUR) > /dev/null || apt-get install -y rumur
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed" >&2; exit 1; }
