# ECO of the routed block: the readout bus moves to the west slot of the north
# edge, and the lane and readout budgets tighten to 6.9 ns

ECO_DIR := $(BUILD)/eco
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_THREADS ?= 6
ECO_PIN_SLOTS := readout lane0 lane1 lane2 lane3 free
ECO_DB := $(ECO_DIR)/6_eco.odb
ECO_DEF := $(ECO_DIR)/6_eco.def
ECO_GDS := $(ECO_DIR)/6_eco.gds
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_LEF := $(ECO_VIEWS_DIR)/$(TOP).lef
ECO_SIGNOFF_CONFIG := signoff/shg_eco.toml
SIGNOFF_LOCK := $(abspath $(BUILD))/.signoff-lock

.PHONY: eco eco-start-spefs eco-views eco-check eco-clock-report eco-spare-report eco-scan-flush eco-signoff eco-signoff-run eco-signoff-quick eco-picture

# Parasitics of the routed base at each corner, extracted as sign-off
# extracts them, for every ECO that starts from it
CORNER_PARASITICS := scripts/corner_parasitics.tcl scripts/layout_parasitics.tcl
ECO_START_SPEF_DIR := $(ECO_DIR)/start
ECO_START_SPEFS := $(ECO_START_SPEF_DIR)/ss_100C_1v60.spef $(ECO_START_SPEF_DIR)/ff_n40C_1v95.spef
$(ECO_START_SPEFS) &: $(FINAL_DB) $(SRAM_LEF) $(CORNER_PARASITICS)
	@mkdir -p $(ECO_START_SPEF_DIR)
	$(CHECK_ENV) SPEF_DEF=$(FINAL_DEF) SPEF_DIR=$(ECO_START_SPEF_DIR) openroad -no_init -exit scripts/corner_parasitics.tcl \
	  > $(ECO_START_SPEF_DIR)/extract.log 2>&1 || { tail -20 $(ECO_START_SPEF_DIR)/extract.log; rm -f $(ECO_START_SPEFS); exit 1; }
	@ls -l $(ECO_START_SPEFS)

eco-start-spefs: $(ECO_START_SPEFS)

# The routed stages' reports extract through the same scripts
ROUTE_INPUTS += $(CORNER_PARASITICS)
FINAL_INPUTS += $(CORNER_PARASITICS)

# Routed ECO database on the base's final database
ECO_INPUTS = $(KIT_FILES) $(FINAL_DB) $(ECO_START_SPEFS) eco/eco.tcl eco/pins.tcl eco/func.sdc constraints/shg.sdc \
  flow/setup.tcl flow/report.tcl $(CORNER_PARASITICS) tools/flow.mk $(PNR_HOOK)
$(ECO_DIR)/eco.sha256: FORCE $(FINAL_DB) $(ECO_START_SPEFS)
	$(call stamp,$(ECO_INPUTS),$(ECO_PIN_SLOTS))

$(ECO_DB): $(ECO_DIR)/eco.sha256
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	FLOW_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_REPORT_DIR) DB_IN=$(FINAL_DB) SDC_FILE=eco/func.sdc ECO_START_SPEF_DIR=$(ECO_START_SPEF_DIR) \
	  PIN_SLOTS="$(ECO_PIN_SLOTS)" NUM_THREADS=$(ECO_THREADS) \
	  $(PNR_RUN) eco/eco.tcl > $(ECO_LOG_DIR)/6_eco.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/6_eco.log; rm -f $@; exit 1; }
	$(call scan_log,$(ECO_LOG_DIR)/6_eco.log,$(PNR_FAIL_PATTERN),$@)
	@grep -E '^(pins moved|port cells|diodes|router violations)' $(ECO_LOG_DIR)/6_eco.log
	@cat $(ECO_REPORT_DIR)/6_eco_summary.txt

# GDS by the base's merge, pins copied to the drawing datatype
$(ECO_GDS): $(ECO_DB) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_DEF) -rd gds_file=$@ -rd tech_file=$(GDS_TECH) \
	  -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF))" \
	  -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" > $(ECO_LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOG_DIR)/6_gds.log

eco: $(ECO_GDS)

# Hand-off views of the ECO, made as the base's are, under its own budgets
eco-views: $(ECO_GDS)
	$(call write_views,$(ECO_DB),eco,$(ECO_VIEWS_DIR),$(ECO_GDS),$(ECO_DIR)/6_eco.v)

# Own checks of the ECO layout, as of the base: clock figures and scan shift
eco-clock-report: $(ECO_DB)
	$(CHECK_ENV) CLOCK_DEF=$(ECO_DEF) CLOCK_SDC_DIR=eco openroad -no_init -exit scripts/clock_report.tcl > $(ECO_REPORT_DIR)/clock_report.txt 2>&1; \
	  status=$$?; grep -E '^(corner|ss_|ff_|FAIL|clock_report)' $(ECO_REPORT_DIR)/clock_report.txt; exit $$status

# Spare groups of the ECO: the same checks as the base's
eco-spare-report: $(ECO_DB)
	SPARE_DB=$(ECO_DB) SPARE_LIMIT_UM=$(SPARE_LIMIT_UM) $(PNR_RUN) scripts/spare_report.tcl > $(ECO_REPORT_DIR)/spare_report.txt 2>&1; \
	  status=$$?; grep -E '^(spare|logic|mapper|utilization|FAIL|NOTE|Error)' $(ECO_REPORT_DIR)/spare_report.txt; exit $$status

eco-scan-flush: $(ECO_DB)
	$(GATE_SIM_RUN) $(CELL_MODELS) $(SRAM_MODEL) $(ECO_DIR)/6_eco.v scripts/scan_flush.sv --top shg_scan_flush \
	  $$(awk '{printf "+length%d=%d ", $$2, $$4}' $(REPORT_DIR)/scan_chains.txt) > $(ECO_LOG_DIR)/scan_flush.log 2>&1 \
	  || { grep -v warning $(ECO_LOG_DIR)/scan_flush.log | tail -20; exit 1; }
	@grep -E '^chain|^scan flush' $(ECO_LOG_DIR)/scan_flush.log

# Lane, clk and rst_n pins equal in both abstracts, readout in its slot. Each
# port cell that the ECO moved must match a pattern of the frozen check's
# except list.
BASE_LEF = $(VIEWS_DIR)/$(TOP).lef
eco-check: eco-views views eco-clock-report eco-scan-flush
	tclsh scripts/check_pins.tcl $(BASE_LEF) $(ECO_LEF)
	@set -f; status=0; patterns=$$(sed -n 's/^except = \[\(.*\)\]/\1/p' $(ECO_SIGNOFF_CONFIG) | tr -d '",'); \
	[ -n "$$patterns" ] || { echo "FAIL no except list in $(ECO_SIGNOFF_CONFIG)"; status=1; }; \
	for cell in $$(cat $(ECO_REPORT_DIR)/6_eco_port_cells.txt); do \
	  matched=0; for pattern in $$patterns; do case $$cell in $$pattern) matched=1;; esac; done; \
	  [ $$matched = 1 ] || { echo "FAIL $$cell moved, but $(ECO_SIGNOFF_CONFIG) does not except it"; status=1; }; \
	done; \
	[ -s $(ECO_REPORT_DIR)/6_eco_port_cells.txt ] || { echo "FAIL no port cells in $(ECO_REPORT_DIR)/6_eco_port_cells.txt"; status=1; }; \
	exit $$status

# Sign-off of the ECO: one whole run alone after its build and pin check,
# or as one of make signoff's runs side by side
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco
ECO_QUICK_OUT := $(BUILD)/signoff/eco-quick
eco-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)

eco-signoff: eco eco-check $(FINAL_GDS)
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory eco-signoff-run

eco-signoff-quick: eco $(FINAL_GDS)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_THREADS) --only slack,electrical,frozen,goals --out $(ECO_QUICK_OUT)

# Layout picture of the ECO
eco-picture: $(ECO_DB)
	@rm -f doc/layout_eco.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO_DEF) -rd png_file=doc/layout_eco.png \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF))" \
	  > $(ECO_LOG_DIR)/picture.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/picture.log; exit 1; }
	@test -s doc/layout_eco.png
