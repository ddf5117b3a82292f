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
  CLOCK_TRUNK_SCRIPT=compact/clock_trunk.tcl FLOW_HOOKS="$(COMPACT_HOOKS)"
COMPACT_HOOKS ?=

.PHONY: compact-src compact-early compact-function compact-ci

# The patches must apply exactly, with no offset or fuzz. The sources are
# patched in a scratch folder and copied over by content, so that a run
# reading them meanwhile never finds them missing.
COMPACT_PATCHED := $(COMPACT_DIR)/patched
compact-src:
	@rm -rf $(COMPACT_PATCHED) && mkdir -p $(COMPACT_PATCHED) $(COMPACT_SRC)
	cp -r rtl model tb $(COMPACT_PATCHED)/
	for patch in $(COMPACT_PATCHES); do \
	  patch -d $(COMPACT_PATCHED) -p1 -F0 --no-backup-if-mismatch < $$patch > $(COMPACT_DIR)/patch.log 2>&1 \
	    || { cat $(COMPACT_DIR)/patch.log; exit 1; }; \
	  if grep -Eq 'offset|fuzz|FAILED' $(COMPACT_DIR)/patch.log; then cat $(COMPACT_DIR)/patch.log; exit 1; fi; \
	done
	rsync -rc --delete $(COMPACT_PATCHED)/ $(COMPACT_SRC)/

# Stages and own checks of the derivative's layout, by the base's targets
compact-%: compact-src
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW_DIR)/3_place.def

# Sign-off's function checks on the derivative's sources
COMPACT_FUNCTION_OUT := $(BUILD)/signoff-compact-function
compact-function: compact-src
	signoff run $(COMPACT_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(COMPACT_FUNCTION_OUT)

compact-ci: compact-check-floorplan compact-equivalence compact-early
