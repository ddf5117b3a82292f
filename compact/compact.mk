# Compact derivative shg_compact: the metal-only revision's function and the
# ECO revision's pins and budgets on an outline at 60% starting utilization.
# Its layout runs the base's flow in a build folder of its own, with its own
# macro placement, grid and clock trunk.

COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PATCHES := eco/range_rtl.patch eco/range_bench.patch
COMPACT_CONFIG := signoff/shg_compact.toml
COMPACT_DESIGN := designs/shg_compact.json
COMPACT_FLOW_DIR := $(COMPACT_DIR)/flow

# Outline frozen from the patched RTL's first synthesis at 60% and 2.2:1:
# 501 rows of 6,520 sites, a core of 2,999.20 um by 1,362.72 um
COMPACT_OUTLINE = CORE_UTILIZATION=0.60 CORE_ASPECT=2.2 CORE_ROWS=501 CORE_SITES=6520 FROZEN_DIE_UM="3019.44 1384.48"

# West margin, channels between the columns, and the south strip and middle
# channel, sized from the net counts of the routed base
COMPACT_WEST_UM := 44
COMPACT_GAPS_UM := 48 100 68
COMPACT_BANDS_UM := 30 244.4

COMPACT_VARS = BUILD=$(COMPACT_DIR) RTL_DIR=$(COMPACT_SRC)/rtl SDC_FILE=eco/func.sdc \
  SDC_FILES="eco/func.sdc eco/shift.sdc constraints/shg.sdc" PIN_SLOTS="$(ECO_PIN_SLOTS)" \
  SIGNOFF_CONFIG=$(COMPACT_CONFIG) $(COMPACT_OUTLINE) MACRO_GAPS_UM="$(COMPACT_GAPS_UM)" \
  MACRO_WEST_UM=$(COMPACT_WEST_UM) MACRO_BANDS_UM="$(COMPACT_BANDS_UM)" \
  FLOORPLAN_SCRIPTS="flow/floorplan.tcl compact/macros.tcl flow/pins.tcl flow/pdn.tcl flow/blockages.tcl" \
  CLOCK_TRUNK_SCRIPT=compact/clock_trunk.tcl FLOW_HOOKS="$(COMPACT_HOOKS)" CLOCK_SDC_DIR=eco
COMPACT_HOOKS ?=

.PHONY: compact-src compact-early compact-function compact-ci compact-power-sources compact-signoff-quick compact-signoff \
  compact-views compact-own-checks compact-xcheck compact-rate compact-phase-bench compact-picture compact-floorplan-test

COMPACT_PATCHED := $(COMPACT_DIR)/patched
compact-src:
	$(call patched_copy,$(COMPACT_PATCHED),$(COMPACT_SRC),$(COMPACT_PATCHES))

# Stages and own checks of the derivative's layout, by the base's targets
compact-%: compact-src
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW_DIR)/3_place.def

# Sign-off's function checks on the derivative's sources
COMPACT_FUNCTION_OUT := $(BUILD)/signoff-compact-function
compact-function: compact-src
	signoff run $(COMPACT_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(COMPACT_FUNCTION_OUT)

# The checks of every landing, in one make of the derivative's flow so that
# its stages are built once when jobs run side by side
compact-ci: compact-src
	$(MAKE) --no-print-directory $(COMPACT_VARS) check-floorplan equivalence
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW_DIR)/3_place.def

# Feed points of the derivative's own grid for the IR drop analysis. The
# committed list must equal the one made from the final layout; make
# compact-power-sources COMPACT_SOURCES_UPDATE=1 writes it anew.
COMPACT_POWER_SOURCES := signoff/shg_compact_power_sources.toml
COMPACT_SOURCES := $(COMPACT_DIR)/power_sources.toml
compact-power-sources: compact-final
	$(CHECK_ENV) SOURCES_DEF=$(COMPACT_FLOW_DIR)/6_final.def SOURCES_FILE=$(COMPACT_SOURCES) openroad -no_init -exit scripts/power_sources.tcl
	@if [ -n "$(COMPACT_SOURCES_UPDATE)" ]; then cp $(COMPACT_SOURCES) $(COMPACT_POWER_SOURCES); fi
	diff $(COMPACT_POWER_SOURCES) $(COMPACT_SOURCES) > /dev/null \
	  || { echo "FAIL the derivative's feed points differ from $(COMPACT_POWER_SOURCES)"; exit 1; }
	@echo "compact-power-sources: the feed points equal $(COMPACT_POWER_SOURCES)"

# Sign-off: the quick checks between layouts, and one whole run at a time
COMPACT_QUICK_OUT := $(BUILD)/signoff/compact-quick
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/compact
compact-signoff-quick: compact-gds
	signoff run $(COMPACT_CONFIG) -j $(NUM_THREADS) --only slack,electrical --out $(COMPACT_QUICK_OUT)

compact-signoff: compact-gds compact-power-sources
	flock $(SIGNOFF_LOCK) signoff run $(COMPACT_CONFIG) -j $(NUM_THREADS) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Hand-off views from the ECO revision's constraints, and the abstract's pin
# edges, layers and order held to the ECO revision's
COMPACT_VIEWS_DIR := $(COMPACT_DIR)/views
compact-views: eco-views compact-src
	$(MAKE) --no-print-directory $(COMPACT_VARS) VIEW_SDC_DIR=eco views
	tclsh scripts/compare_pin_order.tcl $(ECO_LEF) $(COMPACT_VIEWS_DIR)/$(TOP).lef

# The project's own checks of the derivative: those of the base on its
# layout, the reset check, phase unit and rates on its sources, its feed
# points, its views and its pin order against the ECO revision's
COMPACT_OWN_CHECKS := compact-clock-report compact-scan-flush compact-check-floorplan compact-check-final \
  compact-pipeline-report compact-spare-report compact-power-sources compact-xcheck compact-phase-bench \
  compact-rate compact-views compact-floorplan-test
compact-own-checks:
	@status=0; for check in $(COMPACT_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "compact-own-checks: $$check failed"; status=1; }; \
	done; exit $$status

compact-xcheck: compact-src
	DESIGN=$(COMPACT_DESIGN) FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash scripts/xcheck.sh

compact-rate: compact-src
	DESIGN=$(COMPACT_DESIGN) THREADS=$(NUM_THREADS) bash scripts/queue_depth.sh

compact-phase-bench: compact-src
	$(MAKE) --no-print-directory phase-bench PHASE_RTL=$(COMPACT_SRC)/rtl/shg_trigger_phase.sv PHASE_DIR=$(COMPACT_DIR)/tb/phase

# The floorplan check must fail on the base's floorplan held to the
# derivative's outline, utilization and channels
compact-floorplan-test: floorplan
	@mkdir -p $(COMPACT_DIR)
	@if $(COMPACT_OUTLINE) MACRO_GAPS_UM="$(COMPACT_GAPS_UM)" CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/2_floorplan.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(COMPACT_DIR)/floorplan_test.log 2>&1; then \
	  echo "compact-floorplan-test: FAIL the check passed the base's floorplan"; exit 1; fi
	@grep -E '^FAIL' $(COMPACT_DIR)/floorplan_test.log
	@echo "compact-floorplan-test: the check fails on the base's floorplan, as it must"

compact-picture: compact-src
	$(MAKE) --no-print-directory $(COMPACT_VARS) PICTURE=doc/layout_compact.png picture
