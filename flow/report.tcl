# Timing and size of a stage

# A routed stage is timed as sign-off times it: each corner extracted on its
# own, clocks propagated, and port budgets read from the built tree. The SPEF
# is read again once the constraints have asked for arrivals.
if {[info exists ::routed] && $::routed} {
  source scripts/corner_parasitics.tcl
  set spef_dir $::flow_dir/spef/$::env(STAGE)
  write_corner_spefs $::flow_dir/$::env(STAGE).def $spef_dir
  read_corner_spefs $spef_dir
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_corner_spefs $spef_dir
} else {
  estimate_parasitics -placement
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/$::env(STAGE)_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/$::env(STAGE)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$::env(STAGE)_limits.rpt

# Cells by unit, taken from the first part of each instance name; taps
# and macros apart
set block [ord::get_db_block]
set units {}
set taps 0
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {__(decap|fill)_\d+$} [$master getName]]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} {
      set unit top
    }
    dict incr units $unit
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $report_dir/$::env(STAGE)_summary.txt w]
foreach corner {slow fast} {
  puts $summary "${corner}_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
  puts $summary "${corner}_tns_ns [format %.3f [total_negative_slack -max -corner $corner]]"
  puts $summary "${corner}_hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
  puts $summary "${corner}_hold_tns_ns [format %.3f [total_negative_slack -min -corner $corner]]"
}
if {[info exists ::router_violations]} {
  puts $summary "router_violations $::router_violations"
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "taps $taps"
puts $summary "core_um [format %.2f [ord::dbu_to_microns [$core dx]]] [format %.2f [ord::dbu_to_microns [$core dy]]]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
close $summary

set unit_report [open $report_dir/$::env(STAGE)_units.txt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $unit_report [format "%-16s %6d" $unit $count]
}
close $unit_report
