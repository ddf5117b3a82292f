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
COMPACT_HOOKS ?= compact/tree.tcl

.PHONY: compact-power-sources compact-views compact-floorplan-test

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

# The floorplan check must fail on the base's floorplan held to the
# derivative's outline, utilization and channels
compact-floorplan-test: floorplan
	@mkdir -p $(COMPACT_DIR)
	@if $(COMPACT_OUTLINE) MACRO_GAPS_UM="$(COMPACT_GAPS_UM)" CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/2_floorplan.def \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(COMPACT_DIR)/floorplan_test.log 2>&1; then \
	  echo "compact-floorplan-test: FAIL the check passed the base's floorplan"; exit 1; fi
	@grep -E '^FAIL' $(COMPACT_DIR)/floorplan_test.log
	@echo "compact-floorplan-test: the check fails on the base's floorplan, as it must"

COMPACT_SIGNOFF_NEEDS := compact-power-sources

$(eval $(call level_rules,compact,COMPACT))
