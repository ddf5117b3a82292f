# Speed grade shg_fast: 100 MHz, in the slot of the integrated revision. Its
# sources are the metal-only revision's patched RTL, model and bench with the
# speed grade's RTL patch on top, and its layout runs the base's flow in a
# build folder of its own, with its constraints and the ECO revision's pins.

FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := eco/range_rtl.patch eco/range_bench.patch $(wildcard fast/rtl.patch)
FAST_CONFIG := signoff/shg_fast.toml
FAST_DESIGN := designs/shg_fast.json
FAST_FLOW_DIR := $(FAST_DIR)/flow

# Settings of the flow for the speed grade, passed to a make of its own
FAST_VARS = BUILD=$(FAST_DIR) RTL_DIR=$(FAST_SRC)/rtl SDC_FILE=fast/func.sdc \
  SDC_FILES="fast/func.sdc fast/shift.sdc constraints/shg.sdc" PIN_SLOTS="$(ECO_PIN_SLOTS)" \
  SIGNOFF_CONFIG=$(FAST_CONFIG) FLOW_HOOKS="$(FAST_HOOKS)"
FAST_HOOKS ?= $(wildcard fast/wire_rc.tcl fast/regions.tcl)

.PHONY: fast-src fast-early fast-function

# The patches must apply exactly, with no offset or fuzz
fast-src:
	@mkdir -p $(FAST_DIR)
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r rtl model tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	  patch -d $(FAST_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch > $(FAST_DIR)/patch.log 2>&1 \
	    || { cat $(FAST_DIR)/patch.log; exit 1; }; \
	  if grep -Eq 'offset|fuzz|FAILED' $(FAST_DIR)/patch.log; then cat $(FAST_DIR)/patch.log; exit 1; fi; \
	done

# Stages and own checks of the speed grade's layout, by the base's targets
fast-%: fast-src
	$(MAKE) --no-print-directory $(FAST_VARS) $*

fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_FLOW_DIR)/3_place.def

# Sign-off's function checks on the speed grade's sources
FAST_FUNCTION_OUT := $(BUILD)/signoff-fast-function
fast-function: fast-src
	signoff run $(FAST_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(FAST_FUNCTION_OUT)
