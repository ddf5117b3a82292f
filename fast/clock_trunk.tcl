# Clock trunk of the speed grade, with a delay stage fewer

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

# The flops of the register tap at the west margin were the latest sinks of
# the routed tree, 0.13 ns after the gated branches, so its delay stage goes.
# The other stages hold back taps that come early, and without them only
# the earliest arrival would fall.
proc hook_before_tree {} {
  remove_trunk_stage delay_m0
}
