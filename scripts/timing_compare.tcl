# One step of the comparison of the flow's final timing with sign-off's
#
# Run in the place-and-route tool on a routed database, with the kit's files
# set as in the Makefile and DB_IN, SDC_FILE, COMPARE_DIR and, from step 5,
# SIGNOFF_SPEF_DIR (sign-off's parasitics folder). COMPARE_STEP picks
# how far the session goes towards sign-off's way of timing; each step keeps
# the ones before it.
#
#   0  the flow's final report as in release 1.0
#   1  clocks propagated, port budgets from the built tree
#   2  functional constraints as sign-off reads them (scan enable and test
#      mode held low, on-chip variation, recovery and removal checks)
#   3  sky130A's cut resistances set before extraction
#   4  each corner extracted on its own, max rules at slow and min at fast
#   5  sign-off's own SPEF files in place of the flow's extraction
#   6  one corner loaded in the session (COMPARE_CORNER)
#   7  the SRAM's Liberty of the kit in place of the run-time copy

set step $::env(COMPARE_STEP)
set out $::env(COMPARE_DIR)
file mkdir $out
set_thread_count 4

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

set sram_lib $::env(SRAM_LIB)
if {$step >= 7} {
  set sram_lib $::env(SRAM_KIT_LIB)
}
set corners {slow fast}
if {$step >= 6} {
  set corners $::env(COMPARE_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set lib [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $sram_lib
}
read_db $::env(DB_IN)

# Parasitics
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
if {$step >= 3} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
set rules_dir $::env(RC_RULES_DIR)
if {$step < 4} {
  extract_parasitics -for_timing
} elseif {$step == 4} {
  foreach corner $corners {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$side.calibre
    write_spef $out/$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $out/$corner.spef
  }
} else {
  foreach corner $corners {
    set name [expr {$corner eq "slow" ? "ss_100C_1v60" : "ff_n40C_1v95"}]
    read_spef -corner $corner $::env(SIGNOFF_SPEF_DIR)/$name.spef
  }
}
# Constraints
if {$step < 2} {
  set ::test_pins_free 1
}
if {$step >= 1} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$step >= 1} {
  set_propagated_clock [all_clocks]
}
if {$step >= 2} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
}

# sign-off reads its SPEF again once the SDC has asked for arrivals
if {$step >= 5} {
  foreach corner $corners {
    set name [expr {$corner eq "slow" ? "ss_100C_1v60" : "ff_n40C_1v95"}]
    read_spef -corner $corner $::env(SIGNOFF_SPEF_DIR)/$name.spef
  }
} elseif {$step == 4} {
  foreach corner $corners {
    read_spef -corner $corner $out/$corner.spef
  }
}

# Figures
foreach corner $corners {
  puts [format "FIGURE step %d %s setup %.4f hold %.4f" $step $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/ends_max_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out/ends_min_$corner.rpt
}
report_checks -path_delay max -corner [lindex $corners 0] -format full_clock_expanded -fields {slew cap} -digits 4 \
  -to {u_set_manager.in_flight[15]$_DFF_PP0_/D} > $out/in_flight_15.rpt
report_checks -path_delay max -corner [lindex $corners 0] -format full_clock_expanded -fields {slew cap} -digits 4 \
  -to {u_timebase_rx.count_cur[0]$_DFF_PP0_/D} > $out/count_cur_0.rpt
