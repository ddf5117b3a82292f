# Clock trunk steps of the speed grade

# A trunk buffer goes, and its loads move to the net that fed it
proc remove_trunk_stage {name} {
  set block [ord::get_db_block]
  set inst [$block findInst clock_trunk_$name]
  if {$inst eq "NULL"} {
    return
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts "clock trunk: clock_trunk_$name removed"
}

# A clock gate whose registers spread over more than 400 um moves to their
# median point. At 100 MHz the configuration's mapping registers spread
# towards the four mappers, and with their gate at one corner their tree
# took two levels more than the other gates' and came 0.7 ns late.
proc centre_spread_gates {} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set reach [ord::microns_to_dbu 400]
    if {[lindex $xs end] - [lindex $xs 0] > $reach || [lindex $ys end] - [lindex $ys 0] > $reach} {
      set middle [expr {[llength $xs] / 2}]
      $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    detailed_placement
  }
  puts "clock gates moved to their registers: [llength $moved] [join $moved { }]"
}

# The flops of the register tap at the west margin were the latest sinks of
# the routed tree, 0.13 ns after the gated branches, so its delay stage goes.
# The other stages hold back taps that come early, and without them only
# the earliest arrival would fall. The west hub goes too: the west register
# tap's tree took four levels and came last, and the tap balance after the
# tree now holds back the taps that this makes early.
proc hook_before_tree {} {
  remove_trunk_stage delay_m0
  remove_trunk_stage west
  centre_spread_gates
}

# Taps that come early are held back after the tree (hook_after_tree)
source flow/tap_balance.tcl

# The latest tap's clkbuf_8 cells become clkbuf_16, in its gated branches too
proc upsize_latest_tap {} {
  set block [ord::get_db_block]
  set latest [tap_latest]
  set tap ""
  dict for {name arrival} $latest {
    if {$tap eq "" || $arrival > [dict get $latest $tap]} {
      set tap $name
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set resized 0
  set nets [list [$block findNet $tap]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match *dlclkp* $cell] && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
        lappend nets [[$inst findITerm GCLK] getNet]
        continue
      }
      if {![string match *clkbuf* $cell]} {
        continue
      }
      if {$cell eq "sky130_fd_sc_hd__clkbuf_8"} {
        $inst swapMaster $master
        incr resized
      }
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  puts "latest tap $tap: $resized clock buffers sized to clkbuf_16"
}
