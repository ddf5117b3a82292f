# Sources of the metal-only revision: copies of the frozen RTL, model and
# bench with the same-index patches applied, and their synthesis

RANGE_DIR := $(BUILD)/range
METAL_SIGNOFF_CONFIG := signoff/shg_metal_eco.toml
RANGE_SRC := $(RANGE_DIR)/src
RANGE_SYNTH_DIR := $(RANGE_DIR)/synth
RANGE_NETLIST := $(RANGE_SYNTH_DIR)/$(TOP).v
RANGE_PATCHES := eco/range_rtl.patch $(wildcard eco/range_bench.patch)
RANGE_RTL_FILES = $(addprefix $(RANGE_SRC)/,$(RTL_FILES))

.PHONY: range-src range-synth range-registers range-rate range-phase-bench range-function range-xcheck

# The patches must apply exactly, with no offset or fuzz
range-src:
	@rm -rf $(RANGE_SRC) && mkdir -p $(RANGE_SRC)
	cp -r rtl model tb $(RANGE_SRC)/
	for patch in $(RANGE_PATCHES); do \
	  patch -d $(RANGE_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch > $(RANGE_DIR)/patch.log 2>&1 \
	    || { cat $(RANGE_DIR)/patch.log; exit 1; }; \
	  if grep -Eq 'offset|fuzz|FAILED' $(RANGE_DIR)/patch.log; then cat $(RANGE_DIR)/patch.log; exit 1; fi; \
	done

# Synthesis of the patched RTL with the base's script and settings
range-synth: range-src $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(RANGE_SYNTH_DIR)/stages
	REPORT_DIR=$(RANGE_SYNTH_DIR) STAGES_DIR=$(RANGE_SYNTH_DIR)/stages NETLIST=$(RANGE_NETLIST) RTL_FILES="$(RANGE_RTL_FILES)" \
	  $(SYNTH_RUN) > $(RANGE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(RANGE_SYNTH_DIR)/synth.log; rm -f $(RANGE_NETLIST); exit 1; }
	$(call scan_log,$(RANGE_SYNTH_DIR)/synth.log,$(SYNTH_FAIL_PATTERN),$(RANGE_NETLIST))

# Registers of the patched synthesis against the base's synthesis and a layout
# netlist, by instance name, kind and count. The layout's flops are scan flops,
# other cell types than the synthesized ones, so cell types are not compared.
RANGE_LAYOUT_NETLIST ?= $(ECO_DIR)/6_eco.v
range-registers: range-synth $(NETLIST)
	python3 scripts/check_registers.py --lib $(SLOW_LIB) --lib $(SRAM_LIB) $(NETLIST) $(RANGE_NETLIST) $(RANGE_LAYOUT_NETLIST)

# Sign-off's function checks on the patched sources
RANGE_CONFIG := signoff/shg_metal_eco.toml
RANGE_FUNCTION_OUT := $(BUILD)/signoff-range-function
range-function: range-src
	signoff run $(RANGE_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(RANGE_FUNCTION_OUT)

# Sustained rate of the patched RTL with the patched bench at each queue depth
RANGE_DESIGN := designs/shg_metal_eco.json
range-rate: range-src
	DESIGN=$(RANGE_DESIGN) THREADS=$(NUM_THREADS) bash scripts/queue_depth.sh

# Phase unit bench on the patched copy of the unit
range-phase-bench: range-src
	$(MAKE) --no-print-directory phase-bench PHASE_RTL=$(RANGE_SRC)/rtl/shg_trigger_phase.sv PHASE_DIR=$(RANGE_DIR)/tb/phase

# Four-state reset check on the patched RTL with the patched model and bench
range-xcheck: range-src
	DESIGN=$(RANGE_DESIGN) FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash scripts/xcheck.sh
