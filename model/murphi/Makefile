# Model checks of the set handover and the bank loop

BUILD ?= ../../build/murphi
THREADS ?= 1
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck

MODELS = set_handover bank_loop bank_loop_halves

.PHONY: all clean $(MODELS:%=check-%)
.SECONDARY:

all: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/set_handover.m: set_handover.m | $(BUILD)
	cp $< $@

$(BUILD)/bank_loop.m: bank_loop.m | $(BUILD)
	cp $< $@

# Second size of the bank loop: both halves of a word with 1-bit bins, so that
# increments to the two halves of one word meet in the loop.
$(BUILD)/bank_loop_halves.m: bank_loop.m | $(BUILD)
	sed -e 's/^  HALVES: 1;$$/  HALVES: 2;/' \
	    -e 's/^  BIN_MAX: 3;$$/  BIN_MAX: 1;/' \
	    -e 's/^  FRAME_LIMIT: 4;$$/  FRAME_LIMIT: 3;/' $< > $@.tmp
	test $$(grep -c -e '^  HALVES: 2;$$' -e '^  BIN_MAX: 1;$$' -e '^  FRAME_LIMIT: 3;$$' $@.tmp) -eq 3
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier that reports an error, crashes or runs past the time limit fails.
$(MODELS:%=check-%): check-%: $(BUILD)/%.verifier
	@echo "model $*: checking"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -v 'states explored' $(BUILD)/$*.log | tail -60; \
	  echo "model $*: FAILED (exit $$status, log $(BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model $*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.m) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
