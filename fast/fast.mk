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
  SIGNOFF_CONFIG=$(FAST_CONFIG) FLOW_HOOKS="$(FAST_HOOKS)" CLOCK_SDC_DIR=fast
FAST_HOOKS ?= fast/wire_rc.tcl fast/clock_trunk.tcl

.PHONY: fast-views fast-power-sources

# The speed grade's landing checks (level rules) fit CI's time: floorplan
# check, equivalence and early sign-off. Its function checks run in make
# signoff, since they repeat the metal-only revision's on the same RTL at
# another period.

# Hand-off views from the speed grade's constraints, and its abstract held
# to the ECO revision's pin by pin. The antenna figures of the pins follow
# the layout behind them, so they are left out of the comparison.
FAST_VIEWS_DIR := $(FAST_DIR)/views
fast-views: eco-views fast-src
	$(MAKE) --no-print-directory $(FAST_VARS) VIEW_SDC_DIR=fast views
	tclsh scripts/compare_lef.tcl -shapes $(ECO_LEF) $(FAST_VIEWS_DIR)/$(TOP).lef

# The IR drop feed points of the speed grade's grid must be the released
# grid's, which the committed list holds
FAST_SOURCES := $(FAST_DIR)/power_sources.toml
fast-power-sources: fast-final $(SRAM_LEF)
	$(CHECK_ENV) SOURCES_DEF=$(FAST_FLOW_DIR)/6_final.def SOURCES_FILE=$(FAST_SOURCES) openroad -no_init -exit scripts/power_sources.tcl
	diff $(POWER_SOURCES) $(FAST_SOURCES) > /dev/null \
	  || { echo "FAIL the speed grade's feed points differ from $(POWER_SOURCES)"; exit 1; }
	@echo "fast-power-sources: the feed points equal $(POWER_SOURCES)"

# The project's own checks of the speed grade: those of the base on its
# layout, the reset check, phase unit and rates on its sources, its views
# and its abstract against the ECO revision's
FAST_OWN_CHECKS := fast-clock-report fast-scan-flush fast-check-floorplan fast-check-final fast-pipeline-report \
  fast-spare-report fast-power-sources fast-xcheck fast-phase-bench fast-rate fast-views
FAST_SIGNOFF_NEEDS :=

$(eval $(call level_rules,fast,FAST))
