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

# Trunk of clk from its pin to taps in the channels, then trees below the
# taps and the clock gates, and of timebase_clk
source $::env(CLOCK_TRUNK_SCRIPT)
flow_hook before_tree
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets $tree_nets {*}$tree_options
set_propagated_clock [all_clocks]

# Gated branches
# The builder builds each gate's tree alone, so their leaves spread by
# about 0.3 ns. A gate whose latest leaf comes 0.1 ns or more before the
# median of the gates gets a clkbuf_16 behind it (about 0.2 ns). This holds
# for gates on the one gates tap; gates that hang on the pin and register
# taps are balanced with those taps' trees.
if {$::env(CLOCK_GATE_TAPS) eq "gates"} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set gate_latest {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    while {$iterm ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $gate_latest $inst] || $arrival > [dict get $gate_latest $inst]} {
          dict set gate_latest $inst $arrival
        }
        break
      }
      set iterm [$inst findITerm A]
    }
  }
  set latest_sorted [lsort -real [dict values $gate_latest]]
  set gate_median [lindex $latest_sorted [expr {[llength $latest_sorted] / 2}]]
  set delayed 0
  dict for {inst arrival} $gate_latest {
    if {$arrival <= $gate_median - 0.1} {
      insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -buffer_name gate_delay -net_name gate_delay
      incr delayed
    }
  }
  puts "gated branches: $delayed of [dict size $gate_latest] delayed, median [format %.3f $gate_median] ns"
}
save_stage 4_1_tree

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
flow_hook after_tree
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
