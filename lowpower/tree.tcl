# Clock tree steps of the low-power revision, called by the tree stage

# The gates' own trees are built first. The builder then counts the time
# behind each gate when it balances the tap trees above them, so gated and
# free registers on one tap arrive together. Built in one pass, the gated
# registers came about 1 ns after the free ones on the same tap. Both passes
# take clock buffers alone: the builder otherwise sized the gated trees with
# buf_12 and buf_16, which drew more than the clkbuf cells for the same delay.
proc hook_before_tree {} {
  global gate_pins tree_nets tree_options
  set_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
  set gated_nets {}
  foreach iterm $gate_pins {
    lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
  clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets $gated_nets {*}$tree_options
  set tree_nets [lmap net $tree_nets {expr {$net in $gated_nets ? [continue] : $net}}]
}

# Trunk tap of a clock pin: the first trunk net above it
proc trunk_tap {iterm} {
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    if {[string match clock_trunk_*_out [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

# Latest arrival under each tap, over registers and macro clock pins
proc tap_latest {} {
  set block [ord::get_db_block]
  set latest {}
  set pins [concat [all_registers -clock [get_clocks clk] -clock_pins] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "is_clock == true"]]
  foreach pin $pins {
    set tap [trunk_tap [$block findITerm [get_full_name $pin]]]
    if {$tap eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $tap] || $arrival > [dict get $latest $tap]} {
      dict set latest $tap $arrival
    }
  }
  return $latest
}

# Taps whose latest sink comes 0.25 ns or more before the latest of all get
# a clkbuf_8 ahead of the tap buffer (about 0.2 ns), in rounds, so that
# every tap ends within 0.25 ns of the latest. The cell drives only the tap
# buffer, so the smaller size costs no delay and less power.
proc hook_after_tree {} {
  # Repair may take any buffer again
  unset_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set latest [tap_latest]
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    if {$round == 1} {
      dict for {tap arrival} $latest {
        puts [format "tap %-28s latest %.3f ns" $tap $arrival]
      }
    }
    set delayed {}
    dict for {tap arrival} $latest {
      if {$arrival <= $target - 0.25} {
        set buffer [[$block findNet $tap] getFirstOutput]
        set inst [$buffer getInst]
        set location [$inst getLocation]
        insert_buffer -load_pins [list [$inst getName]/A] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
          -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
          -buffer_name clock_tap_delay -net_name clock_tap_delay
        lappend delayed [format "%s %.3f" $tap $arrival]
      }
    }
    puts "tap balance round $round: latest [format %.3f $target] ns, delayed [llength $delayed]: [join $delayed {, }]"
    if {[llength $delayed] == 0} {
      break
    }
  }
}
