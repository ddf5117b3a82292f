# Metal-only revision shg_metal_eco: the same-index rule of the bin mappers,
# made in metal on the ECO revision's spare cells

METAL_DIR := $(BUILD)/metal
METAL_REPORT_DIR := $(METAL_DIR)/reports
METAL_LOG_DIR := $(METAL_DIR)/logs
METAL_DB := $(METAL_DIR)/6_metal.odb
METAL_DEF := $(METAL_DIR)/6_metal.def
METAL_GDS := $(METAL_DIR)/6_metal.gds
METAL_VIEWS_DIR := $(METAL_DIR)/views
METAL_SIGNOFF_CONFIG := signoff/shg_metal_eco.toml
# Rounds of spare choice and route: each round leaves out the spares whose
# pins the held wires shut in
METAL_ROUNDS := 8

.PHONY: metal

METAL_INPUTS = $(KIT_FILES) $(ECO_DB) eco/metal_eco.tcl eco/metal_route.tcl eco/metal_splice.tcl eco/metal_timing.tcl \
  eco/metal_finish.tcl eco/func.sdc eco/shift.sdc constraints/shg.sdc flow/setup.tcl scripts/layout_parasitics.tcl \
  tools/flow.mk $(PNR_HOOK)
$(METAL_DIR)/metal.sha256: FORCE $(ECO_DB)
	$(call stamp,$(METAL_INPUTS),$(METAL_ROUNDS))

# Spare choice and netlist edits, the held-net route, the splice, the timing
# of the change's nets, then the checked layout
$(METAL_DB): $(METAL_DIR)/metal.sha256
	@mkdir -p $(METAL_LOG_DIR) $(METAL_REPORT_DIR)
	@rm -f $@ $(METAL_DIR)/6_metal_blocked.txt
	@round=1; while :; do \
	  FLOW_DIR=$(METAL_DIR) REPORT_DIR=$(METAL_REPORT_DIR) DB_IN=$(ECO_DB) SDC_FILE=eco/func.sdc NUM_THREADS=$(ECO_THREADS) \
	    $(PNR_RUN) eco/metal_eco.tcl > $(METAL_LOG_DIR)/6_metal_eco.log 2>&1 || { tail -20 $(METAL_LOG_DIR)/6_metal_eco.log; exit 1; }; \
	  if FLOW_DIR=$(METAL_DIR) REPORT_DIR=$(METAL_REPORT_DIR) NUM_THREADS=$(ECO_THREADS) \
	    $(PNR_RUN) eco/metal_route.tcl > $(METAL_LOG_DIR)/6_metal_route.log 2>&1; then break; fi; \
	  sed -n 's/.*No access point for \([^ /]*\)\/.*/\1/p' $(METAL_LOG_DIR)/6_metal_route.log >> $(METAL_DIR)/6_metal_shut_in.txt; \
	  if [ ! -s $(METAL_DIR)/6_metal_shut_in.txt ] || [ $$round -ge $(METAL_ROUNDS) ]; then \
	    tail -20 $(METAL_LOG_DIR)/6_metal_route.log; exit 1; fi; \
	  echo "round $$round: spares left out: $$(tr '\n' ' ' < $(METAL_DIR)/6_metal_shut_in.txt)"; \
	  cat $(METAL_DIR)/6_metal_shut_in.txt >> $(METAL_DIR)/6_metal_blocked.txt; \
	  round=$$((round + 1)); \
	done
	@grep -E '^(spare|nets new|change nets)' $(METAL_LOG_DIR)/6_metal_eco.log
	@grep -E '^(held nets|router violations)' $(METAL_LOG_DIR)/6_metal_route.log
	tclsh eco/metal_splice.tcl $(METAL_DIR)/6_metal_patched.def $(METAL_DIR)/6_metal_routed.def $(METAL_DIR)/6_metal_nets.txt \
	  $(METAL_DIR)/6_metal_spliced.def
	$(CHECK_ENV) METAL_DEF=$(METAL_DIR)/6_metal_spliced.def METAL_NETS=$(METAL_DIR)/6_metal_nets.txt \
	  openroad -no_init -exit eco/metal_timing.tcl > $(METAL_REPORT_DIR)/6_metal_timing.txt 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(METAL_REPORT_DIR)/6_metal_timing.txt; tail -8 $(METAL_REPORT_DIR)/6_metal_timing.txt; exit 1; }
	@sed -n '/^corner/,$$p' $(METAL_REPORT_DIR)/6_metal_timing.txt
	FLOW_DIR=$(METAL_DIR) REPORT_DIR=$(METAL_REPORT_DIR) NUM_THREADS=$(ECO_THREADS) \
	  $(PNR_RUN) eco/metal_finish.tcl > $(METAL_LOG_DIR)/6_metal_finish.log 2>&1 || { tail -20 $(METAL_LOG_DIR)/6_metal_finish.log; rm -f $@; exit 1; }
	@grep -E '^(antenna|router) violations' $(METAL_LOG_DIR)/6_metal_finish.log

# GDS by the base's merge
$(METAL_GDS): $(METAL_DB) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(METAL_DEF) -rd gds_file=$@ -rd tech_file=$(GDS_TECH) \
	  -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF))" \
	  -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" > $(METAL_LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(METAL_LOG_DIR)/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(METAL_LOG_DIR)/6_gds.log

metal: $(METAL_GDS)
