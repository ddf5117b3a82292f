# Metal-only revision shg_metal_eco: the same-index rule of the bin mappers,
# made in metal on the ECO revision's spare cells

METAL_DIR := $(BUILD)/metal
METAL_REPORT_DIR := $(METAL_DIR)/reports
METAL_LOG_DIR := $(METAL_DIR)/logs
METAL_DB := $(METAL_DIR)/6_metal.odb
METAL_DEF := $(METAL_DIR)/6_metal.def
METAL_GDS := $(METAL_DIR)/6_metal.gds
METAL_VIEWS_DIR := $(METAL_DIR)/views
# Rounds of spare choice and route: each round leaves out the spares whose
# pins the held wires shut in
METAL_ROUNDS := 8
PYTHON_EXE ?= python3

.PHONY: metal metal-check metal-spares metal-wiring metal-xor metal-clock-report metal-hold metal-views metal-picture \
  metal-scan-flush metal-own-checks metal-signoff metal-signoff-run metal-signoff-quick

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

# Own checks of the metal-only layout against the ECO revision's
METAL_CHECKS := metal-spares metal-wiring metal-xor metal-clock-report metal-hold
metal-check:
	@status=0; for check in $(METAL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Spares used and left near each mapper
metal-spares: $(METAL_DB)
	$(CHECK_ENV) SPARE_START_DEF=$(ECO_DEF) SPARE_DEF=$(METAL_DEF) SPARE_CHOICE=$(METAL_REPORT_DIR)/6_metal_spares.txt \
	  openroad -no_init -exit scripts/metal_spares.tcl > $(METAL_REPORT_DIR)/metal_spares.txt 2>&1; \
	  status=$$?; grep -E '^(lane|[0-3] |spare|metal_spares|FAIL|Error)' $(METAL_REPORT_DIR)/metal_spares.txt; exit $$status

# Wiring net by net: only the change's nets differ, clock and supply nets not
metal-wiring: $(METAL_DB)
	tclsh scripts/compare_wiring.tcl $(ECO_DEF) $(METAL_DEF) $(METAL_DIR)/6_metal_nets.txt > $(METAL_REPORT_DIR)/wiring.txt 2>&1; \
	  status=$$?; grep -vE '^net ' $(METAL_REPORT_DIR)/wiring.txt; exit $$status

# Layer by layer XOR of the two GDS: only metal and via layers may differ
metal-xor: $(METAL_GDS) $(ECO_GDS)
	$(PYTHON_EXE) scripts/gds_xor.py $(ECO_GDS) $(METAL_GDS) > $(METAL_REPORT_DIR)/gds_xor.txt 2>&1; \
	  status=$$?; cat $(METAL_REPORT_DIR)/gds_xor.txt; exit $$status

# Clock figures at both corners, equal to the ECO revision's
metal-clock-report: $(METAL_DB)
	$(CHECK_ENV) CLOCK_DEF=$(ECO_DEF) CLOCK_SDC_DIR=eco openroad -no_init -exit scripts/clock_report.tcl > $(METAL_REPORT_DIR)/clock_report_start.txt 2>&1; \
	  $(CHECK_ENV) CLOCK_DEF=$(METAL_DEF) CLOCK_SDC_DIR=eco openroad -no_init -exit scripts/clock_report.tcl > $(METAL_REPORT_DIR)/clock_report.txt 2>&1; \
	  status=$$?; grep -E '^(corner|ss_|ff_|FAIL|clock_report)' $(METAL_REPORT_DIR)/clock_report.txt; \
	  grep -E '^(ss_|ff_)' $(METAL_REPORT_DIR)/clock_report_start.txt > $(METAL_REPORT_DIR)/clock_start.txt; \
	  grep -E '^(ss_|ff_)' $(METAL_REPORT_DIR)/clock_report.txt > $(METAL_REPORT_DIR)/clock_metal.txt; \
	  [ -s $(METAL_REPORT_DIR)/clock_metal.txt ] || { echo "FAIL no clock figures"; status=1; }; \
	  diff $(METAL_REPORT_DIR)/clock_start.txt $(METAL_REPORT_DIR)/clock_metal.txt \
	    && echo "clock figures equal to the ECO revision's" \
	    || { echo "FAIL the clock figures differ from the ECO revision's"; status=1; }; \
	  exit $$status

# Hold at the fast corner after the change, from the timing of the layout
metal-hold: $(METAL_DB)
	@awk '/^ff_n40C_1v95 / { rows++; if ($$4 !~ /^-?[0-9.]+$$/ || $$4 < 0) bad++; print "hold at ff, " $$2 ": " $$4 " ns" } \
	  END { if (rows != 2 || bad) { print "FAIL hold at ff: " rows + 0 " rows, " bad + 0 " failing"; exit 1 } }' \
	  $(METAL_REPORT_DIR)/6_metal_timing.txt

# Hand-off views, as the ECO revision's, and the abstract held to the ECO's
# pin by pin
METAL_LEF := $(METAL_VIEWS_DIR)/$(TOP).lef
metal-views: $(METAL_GDS) eco-views
	$(call write_views,$(METAL_DB),eco,$(METAL_VIEWS_DIR),$(METAL_GDS),$(METAL_DIR)/6_metal.v)
	tclsh scripts/compare_lef.tcl $(ECO_LEF) $(METAL_LEF)

# Layout picture with the change's nets and spares drawn over it
metal-picture: $(METAL_DB)
	@rm -f doc/layout_metal_eco.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd def_file=$(METAL_DEF) -rd png_file=doc/layout_metal_eco.png \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF))" \
	  -rd nets_file=$(METAL_DIR)/6_metal_nets.txt -rd spares_file=$(METAL_REPORT_DIR)/6_metal_spares.txt \
	  > $(METAL_LOG_DIR)/picture.log 2>&1 || { tail -20 $(METAL_LOG_DIR)/picture.log; exit 1; }
	@test -s doc/layout_metal_eco.png

# Scan shift through every chain of the metal-only netlist
metal-scan-flush: $(METAL_DB)
	$(GATE_SIM_RUN) $(CELL_MODELS) $(SRAM_MODEL) $(METAL_DIR)/6_metal.v scripts/scan_flush.sv --top shg_scan_flush \
	  $$(awk '{printf "+length%d=%d ", $$2, $$4}' $(REPORT_DIR)/scan_chains.txt) > $(METAL_LOG_DIR)/scan_flush.log 2>&1 \
	  || { grep -v warning $(METAL_LOG_DIR)/scan_flush.log | tail -20; exit 1; }
	@grep -E '^chain|^scan flush' $(METAL_LOG_DIR)/scan_flush.log

# The project's own checks of the metal-only revision: its layout against
# the ECO revision's, its views, its scan chains, and its patched sources'
# registers, reset check, phase unit and rates
METAL_OWN_CHECKS := metal-check metal-views metal-scan-flush range-registers range-xcheck range-phase-bench range-rate
metal-own-checks:
	@status=0; for check in $(METAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RANGE_LAYOUT_NETLIST=$(METAL_DIR)/6_metal.v || { echo "metal-own-checks: $$check failed"; status=1; }; \
	done; exit $$status

# Sign-off: the quick checks between layouts, one whole run alone after
# the build, or one of make signoff's runs side by side
METAL_QUICK_OUT := $(BUILD)/signoff/metal-quick
METAL_SIGNOFF_OUT := $(BUILD)/signoff/metal
metal-signoff-quick: $(METAL_GDS) range-synth
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(ECO_THREADS) --only slack,electrical,frozen --out $(METAL_QUICK_OUT)

metal-signoff-run:
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_ARGS)

metal-signoff: $(METAL_GDS) range-synth
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory metal-signoff-run
