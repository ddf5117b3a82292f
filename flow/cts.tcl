# Clock trees, then timing repair at both corners

# The low-density strip along the north edge has served global placement.
# check_placement counts the fixed taps under it as faults, so it goes.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Tie cells keep a site free on each side, or some neighbours break npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Trees of clk, from its pin at the middle of the north edge, and of
# timebase_clk. The macros' clk0 and clk1 pins are sinks of the clk tree.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  {*}$tree_options
set_propagated_clock [all_clocks]
save_stage 4_1_tree

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each synchronizer's first stage feeds its second through a bare wire. A
# hold buffer there would leave the first stage with a second load, which
# breaks the synchronizer's structure, so repair leaves these nets alone.
set sync_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.stage1} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend sync_nets [[[$inst findITerm Q] getNet] getName]
  }
}
set_dont_touch [get_nets $sync_nets]

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
