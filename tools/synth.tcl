# Synthesis of shg with gatesyn, at the slow corner

set_thread_count $::env(NUM_THREADS)

# Libraries
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(SRAM_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Rules
# Registers keep their names and polarity, so that the equivalence check and
# the scan script find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Cells are grouped by module, for counts by unit, and optimised across
# module borders all the same
set_keep_hierarchy -all -across

# Design
read_rtl -top $::env(TOP) -include $::env(RTL_DIR) $::env(RTL_FILES)
link_design $::env(TOP)

# Clock gates of the RTL stay, even where an enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) -read_dir constraints $::env(SDC_FILE)

synthesize -stages $::env(STAGES_DIR)

# Reports
report_cell_usage > $::env(REPORT_DIR)/cells.rpt
report_design_area > $::env(REPORT_DIR)/area.rpt
report_checks -path_count 20 -group_path_count 20 > $::env(REPORT_DIR)/checks.rpt
report_wns > $::env(REPORT_DIR)/wns.rpt
report_tns >> $::env(REPORT_DIR)/wns.rpt
write_register_record $::env(REPORT_DIR)/registers.tsv

write_netlist -flat -paths $::env(NETLIST)
