# Rules shared by the levels that run the base's flow in a build folder of
# their own: the speed grade, the compact derivative and the low-power
# revision. Each level's file sets NAME_DIR, NAME_SRC, NAME_PATCHES,
# NAME_CONFIG, NAME_DESIGN, NAME_FLOW_DIR, NAME_VARS and NAME_OWN_CHECKS
# (NAME_XCHECK_VARS and NAME_SIGNOFF_NEEDS where needed), then calls
# $(eval $(call level_rules,name,NAME)).

define level_rules
.PHONY: $(1)-src $(1)-early $(1)-function $(1)-ci $(1)-own-checks $(1)-xcheck $(1)-rate $(1)-phase-bench \
  $(1)-signoff-quick $(1)-signoff $(1)-signoff-run $(1)-picture

$(2)_PATCHED := $$($(2)_DIR)/patched
$(1)-src:
	$$(call patched_copy,$$($(2)_PATCHED),$$($(2)_SRC),$$($(2)_PATCHES))

# Stages and own checks of the level's layout, by the base's targets
$(1)-%: $(1)-src
	$$(MAKE) --no-print-directory $$($(2)_VARS) $$*

$(1)-early: $(1)-place
	signoff run $$($(2)_CONFIG) --early $$($(2)_FLOW_DIR)/3_place.def

# Sign-off's function checks on the level's sources
$(2)_FUNCTION_OUT := $$(BUILD)/signoff-$(1)-function
$(1)-function: $(1)-src
	signoff run $$($(2)_CONFIG) -j $$(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $$($(2)_FUNCTION_OUT)

# The checks of every landing, in one make of the level's flow so that its
# stages are built once when jobs run side by side
$(1)-ci: $(1)-src
	$$(MAKE) --no-print-directory $$($(2)_VARS) check-floorplan equivalence
	signoff run $$($(2)_CONFIG) --early $$($(2)_FLOW_DIR)/3_place.def

$(1)-own-checks:
	@status=0; for check in $$($(2)_OWN_CHECKS); do \
	  $$(MAKE) --no-print-directory $$$$check || { echo "$(1)-own-checks: $$$$check failed"; status=1; }; \
	done; exit $$$$status

$(1)-xcheck: $(1)-src
	$$($(2)_XCHECK_VARS) DESIGN=$$($(2)_DESIGN) FOUR_STATE_SIM="$$(FOUR_STATE_SIM)" bash scripts/xcheck.sh

$(1)-rate: $(1)-src
	DESIGN=$$($(2)_DESIGN) THREADS=$$(NUM_THREADS) bash scripts/queue_depth.sh

$(1)-phase-bench: $(1)-src
	$$(MAKE) --no-print-directory phase-bench PHASE_RTL=$$($(2)_SRC)/rtl/shg_trigger_phase.sv PHASE_DIR=$$($(2)_DIR)/tb/phase

# Sign-off: the quick checks between layouts, one whole run alone after
# the build, or one of make signoff's runs side by side
$(2)_QUICK_OUT := $$(BUILD)/signoff/$(1)-quick
$(2)_SIGNOFF_OUT := $$(BUILD)/signoff/$(1)
$(1)-signoff-quick: $(1)-gds
	signoff run $$($(2)_CONFIG) -j $$(NUM_THREADS) --only slack,electrical --out $$($(2)_QUICK_OUT)

$(1)-signoff-run:
	signoff run $$($(2)_CONFIG) -j $$(SIGNOFF_THREADS) --out $$($(2)_SIGNOFF_OUT) $$(SIGNOFF_ARGS)

$(1)-signoff: $(1)-gds $$($(2)_SIGNOFF_NEEDS)
	flock $$(SIGNOFF_LOCK) $$(MAKE) --no-print-directory $(1)-signoff-run

$(1)-picture: $(1)-src
	$$(MAKE) --no-print-directory $$($(2)_VARS) PICTURE=doc/layout_$(1).png picture
endef
