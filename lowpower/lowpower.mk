# Low-power revision shg_lowpower: the derivative's function, outline, pins,
# grid and budgets, with clock gates on every macro port and on the register
# groups that hold for most cycles. Its sources are the derivative's with the
# gating patch on top, and its layout runs the derivative's flow in a build
# folder of its own, with a trunk that hangs the gates on the pin and register
# taps.

LOWPOWER_DIR := $(BUILD)/lowpower
LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_PATCHES := $(COMPACT_PATCHES) lowpower/rtl.patch
LOWPOWER_CONFIG := signoff/shg_lowpower.toml
LOWPOWER_DESIGN := designs/shg_lowpower.json
LOWPOWER_FLOW_DIR := $(LOWPOWER_DIR)/flow

LOWPOWER_VARS = BUILD=$(LOWPOWER_DIR) RTL_DIR=$(LOWPOWER_SRC)/rtl SDC_FILE=eco/func.sdc \
  SDC_FILES="eco/func.sdc eco/shift.sdc constraints/shg.sdc" PIN_SLOTS="$(ECO_PIN_SLOTS)" \
  SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) $(COMPACT_OUTLINE) MACRO_GAPS_UM="$(COMPACT_GAPS_UM)" \
  MACRO_WEST_UM=$(COMPACT_WEST_UM) MACRO_BANDS_UM="$(COMPACT_BANDS_UM)" \
  FLOORPLAN_SCRIPTS="flow/floorplan.tcl compact/macros.tcl flow/pins.tcl flow/pdn.tcl flow/blockages.tcl" \
  CLOCK_TRUNK_SCRIPT=lowpower/clock_trunk.tcl CLOCK_GATE_TAPS=sinks CLOCK_PIN_HEIGHTS=terminals \
  FLOW_HOOKS="$(LOWPOWER_HOOKS)" CLOCK_SDC_DIR=eco
LOWPOWER_HOOKS ?= lowpower/gates.tcl lowpower/tree.tcl

.PHONY: lowpower-power-sources lowpower-views lowpower-xcheck-test lowpower-gate-enables lowpower-power-breakdown

# The revision keeps the derivative's grid, so its feed points must equal
# the derivative's committed list
LOWPOWER_SOURCES := $(LOWPOWER_DIR)/power_sources.toml
lowpower-power-sources: lowpower-final
	$(CHECK_ENV) SOURCES_DEF=$(LOWPOWER_FLOW_DIR)/6_final.def SOURCES_FILE=$(LOWPOWER_SOURCES) openroad -no_init -exit scripts/power_sources.tcl
	diff $(COMPACT_POWER_SOURCES) $(LOWPOWER_SOURCES) > /dev/null \
	  || { echo "FAIL the revision's feed points differ from $(COMPACT_POWER_SOURCES)"; exit 1; }
	@echo "lowpower-power-sources: the feed points equal $(COMPACT_POWER_SOURCES)"

# Hand-off views from the ECO revision's constraints, and the abstract held
# to the derivative's pin by pin. The antenna figures of the pins follow the
# layout behind them, so they are left out of the comparison.
LOWPOWER_VIEWS_DIR := $(LOWPOWER_DIR)/views
lowpower-views: compact-views lowpower-src
	$(MAKE) --no-print-directory $(LOWPOWER_VARS) VIEW_SDC_DIR=eco views
	tclsh scripts/compare_lef.tcl -shapes $(COMPACT_VIEWS_DIR)/$(TOP).lef $(LOWPOWER_VIEWS_DIR)/$(TOP).lef

# The project's own checks of the revision: the derivative's, the feed
# points, and the four-state check of every gate enable with its failing
# case. The power breakdown reads the sign-off reports of the derivative
# and of the revision, so ``make signoff`` runs it after the revision's
# sign-off, not among these.
LOWPOWER_OWN_CHECKS := lowpower-clock-report lowpower-scan-flush lowpower-check-floorplan lowpower-check-final \
  lowpower-pipeline-report lowpower-spare-report lowpower-power-sources lowpower-xcheck lowpower-phase-bench \
  lowpower-rate lowpower-views lowpower-xcheck-test

# The four-state check must fail on a copy whose SRAM wrappers never load
# their held selects, so that every macro gate enable stays unknown
LOWPOWER_XTEST_DIR := $(LOWPOWER_DIR)/xcheck_test
lowpower-xcheck-test: lowpower-src
	@rm -rf $(LOWPOWER_XTEST_DIR) && mkdir -p $(LOWPOWER_XTEST_DIR)
	cp -r $(LOWPOWER_SRC) $(LOWPOWER_XTEST_DIR)/src
	patch -d $(LOWPOWER_XTEST_DIR)/src -p1 -F0 --no-backup-if-mismatch < tests/cases/held_unknown.patch
	sed 's#$(LOWPOWER_SRC)/#$(LOWPOWER_XTEST_DIR)/src/#g' $(LOWPOWER_DESIGN) > $(LOWPOWER_XTEST_DIR)/shg_lowpower_xtest.json
	@if XCHECK_GATES=1 DESIGN=$(LOWPOWER_XTEST_DIR)/shg_lowpower_xtest.json FOUR_STATE_SIM="$(FOUR_STATE_SIM)" \
	  bash scripts/xcheck.sh > $(LOWPOWER_XTEST_DIR)/xcheck.log 2>&1; then \
	  echo "lowpower-xcheck-test: FAIL the check passed with unknown gate enables"; exit 1; fi
	@grep -q '^XGATES FAIL' $(LOWPOWER_XTEST_DIR)/xcheck.log \
	  || { tail -5 $(LOWPOWER_XTEST_DIR)/xcheck.log; echo "lowpower-xcheck-test: FAIL the check failed, but not on the gate enables"; exit 1; }
	@grep -E '^XGATES' $(LOWPOWER_XTEST_DIR)/xcheck.log | head -3
	@echo "lowpower-xcheck-test: the check fails on unknown gate enables, as it must"

# Worst enable slack of each group of clock gates, on sign-off's parasitics
lowpower-gate-enables: $(SRAM_LEF) $(SRAM_LIB)
	$(CHECK_ENV) ENABLES_DEF=$(LOWPOWER_FLOW_DIR)/6_final.def ENABLES_SDC=eco/func.sdc ENABLES_CHECK=max ENABLES_LIB=$(SLOW_LIB) \
	  ENABLES_SPEF=$(LOWPOWER_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef openroad -no_init -exit scripts/gate_enables.tcl
	$(CHECK_ENV) ENABLES_DEF=$(LOWPOWER_FLOW_DIR)/6_final.def ENABLES_SDC=eco/func.sdc ENABLES_CHECK=min ENABLES_LIB=$(FAST_LIB) \
	  ENABLES_SPEF=$(LOWPOWER_SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef openroad -no_init -exit scripts/gate_enables.tcl

# The power of the derivative and the revision side by side, by kind and
# unit, from their sign-off reports; it fails while either is missing
lowpower-power-breakdown:
	python3 scripts/power_breakdown.py $(COMPACT_SIGNOFF_OUT) $(LOWPOWER_SIGNOFF_OUT)

LOWPOWER_SIGNOFF_NEEDS := lowpower-power-sources
LOWPOWER_XCHECK_VARS := XCHECK_GATES=1

$(eval $(call level_rules,lowpower,LOWPOWER))
