# SHG block: synthesis to GDS, and sign-off

NUM_THREADS ?= 8
TOP := shg

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CELL_LIBRARY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_LIBRARY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
# The abstracts that sign-off reads: the cell LEF there gives output pins
# the diffusion areas that the kit's copy lacks on a few cells, and the
# antenna checks of the flow and of sign-off then agree.
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
TECH_LEF := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef
SRAM_KIT_LEF := $(SRAM_LIBRARY)/lef/$(SRAM).lef
CELL_GDS := $(CELL_LIBRARY)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_LIBRARY)/gds/$(SRAM).gds
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
SRAM_LEF := $(BUILD)/lib/$(SRAM).lef
SLOW_LIB := $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(CELL_LIBRARY)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_KIT_LIB := $(SRAM_LIBRARY)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
KIT_FILES = $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(FAST_LIB)
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Design
RTL_DIR := rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILE := constraints/func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Flow settings
# The outline frozen at RTL freeze: 607 rows of 7,174 sites, a core of
# 3,300.04 um by 1,651.04 um in a die of 3,320.28 um by 1,672.80 um. The
# specification (Floorplan) derives it from the cell area at 45%; the
# floorplan report gives that derivation on every run, and the floorplan
# check fails on a die of any other size.
CORE_ROWS := 607
CORE_SITES := 7174
FROZEN_DIE_UM := 3320.28 1672.80
CORE_UTILIZATION ?= 0.45
CORE_ASPECT ?= 2.0
PIN_SLOTS ?= free lane0 lane1 lane2 lane3 readout

# Floorplan scripts, one for each step of the stage (outline, macros, pins,
# grid, blockages), and the macro rows that the floorplan check holds them
# to: set 0's orientation then set 1's, and the three channels between the
# columns
FLOORPLAN_SCRIPTS ?= flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/blockages.tcl
MACRO_ORIENTATIONS ?= MX R0
MACRO_GAPS_UM ?= 150 150 150
CLOCK_TRUNK_SCRIPT ?= flow/clock_trunk.tcl
# Clock gates to the one gates tap, and pin tap heights from the macro clock
# pins on clk; the low-power revision sets sinks and terminals
CLOCK_GATE_TAPS ?= gates
CLOCK_PIN_HEIGHTS ?= clock_net
PLACE_DENSITY ?= 0.6
SETUP_MARGIN ?= 0.2
HOLD_MARGIN ?= 0.1

include tools/flow.mk

export NUM_THREADS TOP TECH_LEF CELL_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_LIB RC_RULES PNR_HOOK DONT_USE_CELLS FLOW_HOOKS
export RTL_DIR RTL_FILES SDC_FILE SIGNOFF_SDC_DIR PIN_SLOTS PLACE_DENSITY SETUP_MARGIN HOLD_MARGIN REPORT_DIR
export CORE_ROWS CORE_SITES FROZEN_DIE_UM CORE_UTILIZATION CORE_ASPECT FLOORPLAN_SCRIPTS MACRO_ORIENTATIONS MACRO_GAPS_UM CLOCK_TRUNK_SCRIPT CLOCK_GATE_TAPS CLOCK_PIN_HEIGHTS
export MACRO_WEST_UM MACRO_BANDS_UM

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/2_floorplan.odb
PLACE_DB := $(FLOW_DIR)/3_place.odb
PLACE_DEF := $(FLOW_DIR)/3_place.def
CTS_DB := $(FLOW_DIR)/4_cts.odb
ROUTE_DB := $(FLOW_DIR)/5_route.odb
FINAL_DB := $(FLOW_DIR)/6_final.odb
FINAL_DEF := $(FLOW_DIR)/6_final.def
FINAL_GDS := $(FLOW_DIR)/6_final.gds

.PHONY: all synth floorplan place cts route final gds channel-count own-scripts scan-flush clock-report clock-report-test pipeline-report spare-report spare-reach spare-test check-final power-sources picture views signoff signoff-inputs base-signoff base-signoff-run signoff-quick check-floorplan equivalence early early-eco early-metal cts-trial ci test function rate xcheck phase-bench model clean
all: gds

# Each stage runs again only when the content of its inputs changes: the
# stamp file is rewritten only when its checksums differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Fail a run whose log holds one of the tool's failing messages
define scan_log
	@if grep -E '$(2)' $(1); then echo "$(1): failing message"; rm -f $(3); exit 1; fi
endef

.PHONY: FORCE
FORCE:

# Run-time copy of the SRAM Liberty without the 0.04 ns slew limit on its
# address and mask pins
$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Run-time copy of the SRAM abstract whose supply bars reach the macro edges
$(SRAM_LEF): $(SRAM_KIT_LEF) flow/sram_lef.tcl
	@mkdir -p $(@D)
	tclsh flow/sram_lef.tcl $< $@

# Synthesis
SYNTH_INPUTS = $(KIT_FILES) $(RTL_FILES) $(SDC_FILES) $(SRAM_LIB) $(SRAM_LEF) tools/synth.tcl tools/flow.mk
$(SYNTH_DIR)/inputs.sha256: FORCE $(SRAM_LIB) $(SRAM_LEF)
	$(call stamp,$(SYNTH_INPUTS),$(DONT_USE_CELLS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(SYNTH_DIR)/stages
	REPORT_DIR=$(SYNTH_DIR) STAGES_DIR=$(SYNTH_DIR)/stages NETLIST=$@ \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	$(call scan_log,$(SYNTH_DIR)/synth.log,$(SYNTH_FAIL_PATTERN),$@)
	@grep -E '$(SYNTH_NOTE_PATTERN)' $(SYNTH_DIR)/synth.log || true

synth: $(NETLIST)

# Floorplan: outline, macros, pins, grid, blockages and scan flops
FLOORPLAN_INPUTS = $(KIT_FILES) $(NETLIST) $(SDC_FILES) $(SRAM_LIB) $(SRAM_LEF) flow/setup.tcl flow/run_floorplan.tcl \
  $(FLOORPLAN_SCRIPTS) flow/macro_rules.tcl flow/scan_swap.tcl flow/report.tcl tools/flow.mk $(PNR_HOOK) $(FLOW_HOOKS)
$(FLOW_DIR)/floorplan.sha256: FORCE $(NETLIST)
	$(call stamp,$(FLOORPLAN_INPUTS),$(PIN_SLOTS) $(CORE_ROWS) $(CORE_SITES) $(CORE_UTILIZATION) $(CORE_ASPECT) $(MACRO_GAPS_UM) $(MACRO_WEST_UM) $(MACRO_BANDS_UM) $(MACRO_ORIENTATIONS))

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sha256
	@mkdir -p $(LOG_DIR)
	FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) \
	  $(PNR_RUN) flow/run_floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/2_floorplan.log; rm -f $@; exit 1; }
	$(call scan_log,$(LOG_DIR)/2_floorplan.log,$(PNR_FAIL_PATTERN),$@)
	@cat $(REPORT_DIR)/floorplan.txt

floorplan: $(FLOORPLAN_DB)

# Placement: global placement, scan chains, repair of slew and load
PLACE_INPUTS = $(KIT_FILES) $(FLOORPLAN_DB) $(SDC_FILES) flow/setup.tcl flow/run_place.tcl flow/place.tcl flow/spares.tcl flow/port_cells.tcl \
  flow/scan_stitch.tcl flow/report.tcl tools/flow.mk $(PNR_HOOK) $(FLOW_HOOKS)
$(FLOW_DIR)/place.sha256: FORCE $(FLOORPLAN_DB)
	$(call stamp,$(PLACE_INPUTS),$(PLACE_DENSITY))

$(PLACE_DB): $(FLOW_DIR)/place.sha256
	@mkdir -p $(LOG_DIR)
	FLOW_DIR=$(FLOW_DIR) DB_IN=$(FLOORPLAN_DB) \
	  $(PNR_RUN) flow/run_place.tcl > $(LOG_DIR)/3_place.log 2>&1 || { tail -20 $(LOG_DIR)/3_place.log; rm -f $@; exit 1; }
	$(call scan_log,$(LOG_DIR)/3_place.log,$(PNR_FAIL_PATTERN),$@)
	@cat $(REPORT_DIR)/3_place_summary.txt

place: $(PLACE_DB)

# Clock tree: trees of clk and timebase_clk, repair of setup and hold
CTS_INPUTS = $(KIT_FILES) $(PLACE_DB) $(SDC_FILES) flow/setup.tcl flow/run_cts.tcl flow/cts.tcl $(CLOCK_TRUNK_SCRIPT) flow/trunk_places.tcl flow/trunk_build.tcl flow/tap_balance.tcl flow/report.tcl \
  tools/flow.mk $(PNR_HOOK) $(FLOW_HOOKS)
$(FLOW_DIR)/cts.sha256: FORCE $(PLACE_DB)
	$(call stamp,$(CTS_INPUTS),$(SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_GATE_TAPS) $(CLOCK_PIN_HEIGHTS))

$(CTS_DB): $(FLOW_DIR)/cts.sha256
	@mkdir -p $(LOG_DIR)
	FLOW_DIR=$(FLOW_DIR) DB_IN=$(PLACE_DB) \
	  $(PNR_RUN) flow/run_cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 || { tail -20 $(LOG_DIR)/4_cts.log; rm -f $@; exit 1; }
	$(call scan_log,$(LOG_DIR)/4_cts.log,$(PNR_FAIL_PATTERN),$@)
	@cat $(REPORT_DIR)/4_cts_summary.txt

cts: $(CTS_DB)

# Routing: global route, antenna repair, detailed route
ROUTE_INPUTS = $(KIT_FILES) $(CTS_DB) $(SDC_FILES) flow/setup.tcl flow/run_route.tcl flow/route.tcl flow/report.tcl \
  tools/flow.mk $(PNR_HOOK) $(FLOW_HOOKS)
$(FLOW_DIR)/route.sha256: FORCE $(CTS_DB)
	$(call stamp,$(ROUTE_INPUTS),$(SETUP_MARGIN) $(HOLD_MARGIN))

$(ROUTE_DB): $(FLOW_DIR)/route.sha256
	@mkdir -p $(LOG_DIR)
	FLOW_DIR=$(FLOW_DIR) DB_IN=$(CTS_DB) \
	  $(PNR_RUN) flow/run_route.tcl > $(LOG_DIR)/5_route.log 2>&1 || { tail -20 $(LOG_DIR)/5_route.log; rm -f $@; exit 1; }
	$(call scan_log,$(LOG_DIR)/5_route.log,$(PNR_FAIL_PATTERN),$@)
	@cat $(REPORT_DIR)/5_route_summary.txt

route: $(ROUTE_DB)

# Final checks, netlist and DEF
FINAL_INPUTS = $(KIT_FILES) $(ROUTE_DB) $(SDC_FILES) flow/setup.tcl flow/run_finish.tcl flow/finish.tcl flow/port_cells.tcl flow/report.tcl \
  tools/flow.mk $(PNR_HOOK) $(FLOW_HOOKS)
$(FLOW_DIR)/final.sha256: FORCE $(ROUTE_DB)
	$(call stamp,$(FINAL_INPUTS),)

$(FINAL_DB): $(FLOW_DIR)/final.sha256
	@mkdir -p $(LOG_DIR)
	FLOW_DIR=$(FLOW_DIR) DB_IN=$(ROUTE_DB) \
	  $(PNR_RUN) flow/run_finish.tcl > $(LOG_DIR)/6_final.log 2>&1 || { tail -20 $(LOG_DIR)/6_final.log; rm -f $@; exit 1; }
	$(call scan_log,$(LOG_DIR)/6_final.log,$(PNR_FAIL_PATTERN),$@)
	@cat $(REPORT_DIR)/6_final_summary.txt

# GDS: the final DEF merged with the cells' layouts
$(FLOW_DIR)/gds.sha256: FORCE $(FINAL_DB)
	$(call stamp,$(FINAL_DEF) flow/merge_gds.py,)

$(FINAL_GDS): $(FLOW_DIR)/gds.sha256
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(GDS_TECH) \
	  -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF))" \
	  -rd cell_gds="$(CELL_GDS) $(SRAM_GDS)" > $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOG_DIR)/6_gds.log

final: $(FINAL_DB)
gds: $(FINAL_GDS)

# Floorplan and scan targets held on the placed design
check-floorplan: $(PLACE_DB)
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/2_floorplan.def openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(PLACE_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equivalence
equivalence: $(PLACE_DB)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	FLOW_DIR=$(FLOW_DIR) DB_IN=$(PLACE_DB) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(PNR_RUN) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	$(REFERENCE_RUN) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|g' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|g' \
	  -e 's|@THREADS@|$(NUM_THREADS)|g' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml

# Early sign-off of the constraints and taps on the placed design, for the
# ECO revision on the same placement, and for the metal-only revision on
# the synthesized patched netlist
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

early-eco: $(PLACE_DB)
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(PLACE_DEF)

early-metal: range-synth
	signoff run $(METAL_SIGNOFF_CONFIG) --early $(RANGE_NETLIST)

# Trial clock tree on the placed design
cts-trial: $(PLACE_DB)
	FLOW_DIR=$(FLOW_DIR) DB_IN=$(PLACE_DB) \
	  $(PNR_RUN) flow/cts_trial.tcl > $(LOG_DIR)/4_cts_trial.log 2>&1 || { tail -20 $(LOG_DIR)/4_cts_trial.log; exit 1; }
	@cat $(REPORT_DIR)/4_cts_trial.txt

ci: check-floorplan equivalence early early-eco early-metal

# Own checks of the final layout
CELL_MODELS := $(CELL_LIBRARY)/verilog/primitives.v $(CELL_LIBRARY)/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := model/sram/$(SRAM).v
SCAN_DIR := $(BUILD)/scan
CHECK_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) \
  SRAM_LIB=$(SRAM_LIB) RC_RULES_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane

scan-flush: $(FINAL_DB)
	@mkdir -p $(SCAN_DIR)
	$(GATE_SIM_RUN) $(CELL_MODELS) $(SRAM_MODEL) $(FLOW_DIR)/6_final.v scripts/scan_flush.sv --top shg_scan_flush \
	  $$(awk '{printf "+length%d=%d ", $$2, $$4}' $(REPORT_DIR)/scan_chains.txt) > $(SCAN_DIR)/scan_flush.log 2>&1 \
	  || { grep -v warning $(SCAN_DIR)/scan_flush.log | tail -20; exit 1; }
	@grep -E '^chain|^scan flush' $(SCAN_DIR)/scan_flush.log

# Clock figures, timed with the level's own modes
CLOCK_SDC_DIR ?= constraints
clock-report: $(FINAL_DB)
	$(CHECK_ENV) CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC_DIR=$(CLOCK_SDC_DIR) openroad -no_init -exit scripts/clock_report.tcl > $(REPORT_DIR)/clock_report.txt 2>&1; \
	  status=$$?; grep -E '^(corner|ss_|ff_|FAIL|clock_report)' $(REPORT_DIR)/clock_report.txt; exit $$status

# The clock report must fail, with exit 1, on a copy of the routed layout
# whose first SRAM has clk1 off the tree
CLOCK_TEST_DIR := $(BUILD)/tests/clock
CLOCK_TEST_DEF ?= $(FINAL_DEF)
clock-report-test: $(FINAL_DB)
	@mkdir -p $(CLOCK_TEST_DIR)
	$(CHECK_ENV) CLOCK_TEST_DEF=$(CLOCK_TEST_DEF) BAD_DEF=$(CLOCK_TEST_DIR)/clock_pin_off.def \
	  $(PNR_RUN) tests/cases/clock_pin_off.tcl > $(CLOCK_TEST_DIR)/clock_pin_off.log 2>&1 || { tail -5 $(CLOCK_TEST_DIR)/clock_pin_off.log; exit 1; }
	@grep '^clock_pin_off' $(CLOCK_TEST_DIR)/clock_pin_off.log
	@$(CHECK_ENV) CLOCK_DEF=$(CLOCK_TEST_DIR)/clock_pin_off.def CLOCK_SDC_DIR=$(CLOCK_SDC_DIR) \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CLOCK_TEST_DIR)/clock_report.txt 2>&1; \
	  status=$$?; grep -E '^(FAIL|clock_report)' $(CLOCK_TEST_DIR)/clock_report.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL .*/clk1 is not connected' $(CLOCK_TEST_DIR)/clock_report.txt; then \
	    echo "clock-report-test: FAIL the report gave exit $$status and no failure of clk1"; exit 1; fi; \
	  echo "clock-report-test: the report fails on clk1 with exit $$status, as it must"

# Loop and port paths of each bank and lane, and where their cells lie
PIPELINE_DEF ?= $(FINAL_DEF)
pipeline-report: $(FINAL_DB) $(SRAM_LEF) $(SRAM_LIB)
	$(CHECK_ENV) PIPELINE_DEF=$(PIPELINE_DEF) openroad -no_init -exit scripts/pipeline_report.tcl > $(REPORT_DIR)/pipeline_report.txt 2>&1; \
	  status=$$?; sed -n '/^unit /,$$p' $(REPORT_DIR)/pipeline_report.txt; grep -E '^(FAIL|Error)' $(REPORT_DIR)/pipeline_report.txt; exit $$status

# Spare groups of the routed block: their mix, ties and dont_touch, the
# distance of every logic cell to its nearest group, groups per band, and
# the utilization with and without them
SPARE_LIMIT_UM ?= 150
spare-report: $(FINAL_DB)
	SPARE_DB=$(FINAL_DB) SPARE_LIMIT_UM=$(SPARE_LIMIT_UM) $(PNR_RUN) scripts/spare_report.tcl > $(REPORT_DIR)/spare_report.txt 2>&1; \
	  status=$$?; grep -E '^(spare|logic|repeaters|mapper|utilization|FAIL|NOTE|Error)' $(REPORT_DIR)/spare_report.txt; exit $$status

# The spare report must fail on a bad copy of the routed base (a group
# short of a cell, an input off its tie, a spare without dont_touch) and at
# a limit of 50 um
spare-test: $(FINAL_DB)
	SPARE_DB=$(FINAL_DB) BAD_DEF=$(FLOW_DIR)/spare_bad.def BAD_DB=$(FLOW_DIR)/spare_bad.odb \
	  $(PNR_RUN) tests/spares/break_group.tcl > $(LOG_DIR)/spare_bad.log 2>&1 || { tail -5 $(LOG_DIR)/spare_bad.log; exit 1; }
	@for input in SPARE_DEF=$(FLOW_DIR)/spare_bad.def SPARE_DB=$(FLOW_DIR)/spare_bad.odb "SPARE_DB=$(FINAL_DB) SPARE_LIMIT_UM=50"; do \
	  if env $(CHECK_ENV) $$input $(PNR_RUN) scripts/spare_report.tcl > $(LOG_DIR)/spare_bad_report.log 2>&1; then \
	    echo "spare-test: the report passed $$input"; exit 1; fi; \
	  echo "spare-test: $$input fails as it must:"; grep -E '^FAIL' $(LOG_DIR)/spare_bad_report.log | cut -c1-160; \
	done

# Reach of each spare kind at the slow corner within the SDC's 1.5 ns slew
# limit, with a 0.5 ns input slew, as load and as met2 and met3 wire
spare-reach:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/spare_reach.py $(SLOW_LIB) $(RC_RULES) 0.5 1.5 4 > $(REPORT_DIR)/spare_reach.txt
	@cat $(REPORT_DIR)/spare_reach.txt

# Nets and tracks of the macro channels and bands of a routed layout, and
# their fill at the widths of a new outline: CHANNEL_PLAN gives the west
# margin, the three channels and the east margin, then the south strip,
# middle channel and north band, in um
CHANNEL_DEF ?= $(FINAL_DEF)
CHANNEL_PLAN ?=
channel-count: $(SRAM_LEF)
	$(CHECK_ENV) CHANNEL_DEF=$(CHANNEL_DEF) CHANNEL_PLAN="$(CHANNEL_PLAN)" openroad -no_init -exit scripts/channel_count.tcl

check-final: $(FINAL_DB)
	CHECK_STAGE=final CHECK_DEF=$(FINAL_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# Feed points of the IR drop analysis, from the final met4 straps
POWER_SOURCES := signoff/shg_power_sources.toml
power-sources: $(FINAL_DB)
	$(CHECK_ENV) SOURCES_DEF=$(FINAL_DEF) SOURCES_FILE=$(POWER_SOURCES) openroad -no_init -exit scripts/power_sources.tcl

# Layout picture of the routed block
PICTURE ?= doc/layout.png
picture: $(FINAL_DB)
	@rm -f $(PICTURE)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd def_file=$(FINAL_DEF) -rd png_file=$(PICTURE) \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF))" \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@test -s $(PICTURE)

# Hand-off views: GDS, abstract, netlist, and Liberty and SPEF at three
# corners, each corner in a session of its own, then the SDC of each mode
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_ENV = $(CHECK_ENV) TYPICAL_LIB=$(TYPICAL_LIB)

# Views of one revision from its database (1), the folder of its mode SDC
# files (2), its GDS (4) and netlist (5), into the folder (3)
define write_views
	@rm -rf $(3) && mkdir -p $(3)/logs
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) DB_IN=$(1) VIEW_SDC_DIR=$(2) VIEWS_DIR=$(3) VIEW_CORNER=$$corner \
	    $(PNR_RUN) flow/views.tcl > $(3)/logs/$$corner.log 2>&1 || { tail -20 $(3)/logs/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  $(VIEW_ENV) DB_IN=$(1) VIEW_SDC_DIR=$(2) VIEWS_DIR=$(3) VIEW_CORNER=ss_100C_1v60 VIEW_MODE=$$mode \
	    $(PNR_RUN) flow/views.tcl > $(3)/logs/$$mode.log 2>&1 || { tail -20 $(3)/logs/$$mode.log; exit 1; }; \
	done
	@if grep -E '$(PNR_FAIL_PATTERN)' $(3)/logs/*.log; then echo "$(3): failing message"; exit 1; fi
	@grep -h '^views: ' $(3)/logs/*.log
	cp $(4) $(3)/$(TOP).gds
	cp $(5) $(3)/$(TOP).v
	@ls -l $(3)
endef

VIEW_SDC_DIR ?= constraints
views: $(FINAL_GDS)
	$(call write_views,$(FINAL_DB),$(VIEW_SDC_DIR),$(VIEWS_DIR),$(FINAL_GDS),$(FLOW_DIR)/6_final.v)

# Sign-off of all six levels, in three parts. First every layout and the
# project's own checks, one make at a time, so that each layout is built
# with its pinned NUM_THREADS and none alongside another: the base's own
# checks, the ECO revision's spare report and pin check, the metal-only
# revision's comparison against the ECO revision, and the speed grade's,
# the derivative's and the low-power revision's own checks, then what each
# level's sign-off reads. Then the six whole sign-offs, SIGNOFF_JOBS at a
# time, each on SIGNOFF_JOB_THREADS cores, the longest first; a sign-off
# builds nothing. Last the revision's power against the derivative's,
# which reads both levels' sign-off reports. SIGNOFF_JOBS=1 runs the
# sign-offs one after another. Between layouts, signoff-quick times the
# layout and checks its limits alone.
SIGNOFF_OUT := $(BUILD)/signoff/full
# Every level is signed off against the release bars, with nothing open
SIGNOFF_ARGS ?= --release
# Sign-offs side by side, and the cores of each: three on five cores fill
# the machine's fifteen; most of a sign-off's time is the kit's design rule
# deck, which runs on two
SIGNOFF_JOBS ?= 3
SIGNOFF_JOB_THREADS ?= 5
SIGNOFF_RUNS := fast-signoff-run metal-signoff-run base-signoff-run eco-signoff-run lowpower-signoff-run \
  compact-signoff-run
QUICK_OUT := $(BUILD)/signoff-quick
OWN_CHECKS := clock-report clock-report-test scan-flush check-floorplan check-final pipeline-report spare-report
signoff: $(FINAL_GDS) power-sources
	status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory own-scripts || status=1; \
	$(MAKE) --no-print-directory eco-spare-report || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	$(MAKE) --no-print-directory fast-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory lowpower-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-inputs || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_RUNS) \
	  SIGNOFF_THREADS=$(SIGNOFF_JOB_THREADS) || status=1; \
	$(MAKE) --no-print-directory lowpower-power-breakdown || status=1; \
	exit $$status

# What the levels' sign-offs read, built one after another
signoff-inputs: $(FINAL_GDS) power-sources eco metal range-synth fast-gds compact-gds compact-power-sources \
  lowpower-gds lowpower-power-sources

# One whole sign-off of a level, with nothing built first: make signoff runs
# these side by side, and each level's X-signoff target builds the level
# and then runs one alone, under a lock that keeps a second one off the
# machine
SIGNOFF_THREADS ?= $(NUM_THREADS)
base-signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

base-signoff: $(FINAL_GDS) power-sources
	flock $(SIGNOFF_LOCK) $(MAKE) --no-print-directory base-signoff-run

# The four-state reset check and the rate at each queue depth. A script that
# is missing or fails fails the target.
OWN_SCRIPTS := scripts/xcheck.sh scripts/queue_depth.sh
own-scripts:
	@status=0; \
	for script in $(OWN_SCRIPTS); do \
	  FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash $$script || { echo "own-scripts: $$script failed"; status=1; }; \
	done; \
	exit $$status

signoff-quick: $(FINAL_GDS) power-sources
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --only slack,electrical --out $(QUICK_OUT)

# Checks of every landing: the function checks of sign-off, the sustained
# rate at each queue depth, the four-state reset check, the phase unit bench,
# the function checks of the metal-only revision's patched sources, and the
# flow through global placement with its floorplan check, equivalence and
# the early sign-off of every level, the speed grade, the derivative and
# the low-power revision included. The jobs are independent, each with
# build folders of its own, and run four at a time.
FUNCTION_OUT := $(BUILD)/signoff-function
TEST_JOBS := function rate xcheck phase-bench range-function ci fast-ci compact-ci lowpower-ci
test:
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(TEST_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)

rate:
	THREADS=$(NUM_THREADS) bash scripts/queue_depth.sh

xcheck:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash scripts/xcheck.sh

# Phase unit alone, at heart and breath intervals with a tick in every cycle,
# in the four-state simulator. PHASE_RTL can name a changed copy of the unit.
PHASE_DIR := $(BUILD)/tb/phase
PHASE_RTL ?= $(RTL_DIR)/shg_trigger_phase.sv
PHASE_FILES = model/shg_model.sv $(PHASE_RTL) tb/phase/shg_phase_check.sv tb/phase/shg_phase_tb.sv
phase-bench:
	@mkdir -p $(PHASE_DIR)
	@printf '%s\n' $(PHASE_FILES) > $(PHASE_DIR)/files.f
	timeout 300 $(FOUR_STATE_SIM) -f $(PHASE_DIR)/files.f --top shg_phase_tb > $(PHASE_DIR)/phase.log 2>&1 \
	  || { tail -20 $(PHASE_DIR)/phase.log; echo "phase-bench: FAIL, see $(PHASE_DIR)/phase.log"; exit 1; }
	@grep -E '^(interval|cardiac|respiratory|BENCH)' $(PHASE_DIR)/phase.log
	@if [ "$$(grep '^BENCH' $(PHASE_DIR)/phase.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "phase-bench: FAIL, see $(PHASE_DIR)/phase.log"; exit 1; fi

# Model checks of the set handover and the bank loop, outside CI
model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(BUILD)/lib

# A copy of rtl, model and tb in the scratch folder (1) with the patches (3)
# applied exactly, with no offset or fuzz, then copied over by content into
# (2), so that a run reading the sources meanwhile never finds them missing
define patched_copy
	@rm -rf $(1) && mkdir -p $(1) $(2)
	cp -r rtl model tb $(1)/
	for patch in $(3); do \
	  patch -d $(1) -p1 -F0 --no-backup-if-mismatch < $$patch > $(1).log 2>&1 \
	    || { cat $(1).log; exit 1; }; \
	  if grep -Eq 'offset|fuzz|FAILED' $(1).log; then cat $(1).log; exit 1; fi; \
	done
	rsync -rc --delete $(1)/ $(2)/
endef

include eco/eco.mk
include eco/range.mk

include eco/metal_eco.mk
include flow/level.mk
include fast/fast.mk
include compact/compact.mk
include lowpower/lowpower.mk
