# Global route, antenna repair and detailed route on met1 to met4

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met1-met4

# Nets into the macros' inputs stay off met4 until their pins, where the
# tool can keep them there
set macro_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match clk* [[$iterm getMTerm] getName]]} {
        lappend macro_nets [[$iterm getNet] getName]
      }
    }
  }
}
if {[info commands keep_below_met4] ne ""} {
  keep_below_met4 [get_nets [lsort -unique $macro_nets]]
}

# Synchronizer stages stay joined by bare wires through repair
set sync_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.stage1} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend sync_nets [[[$inst findITerm Q] getNet] getName]
  }
}
set_dont_touch [get_nets $sync_nets]

# Global route
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
save_stage 5_1_global_route

# Timing on the global routes, then routes for what repair changed
flow_hook before_route_repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
unset_dont_touch [get_nets $sync_nets]

# Antennas: diodes where the global routes come within 30 % of a ratio
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement

# Fill ahead of the detailed route, so that no filler meets a wire. Decap
# cells are left out: the nitride poly cut of a decap_12 beside an and2_0
# left a notch that broke npc.2.
filler_placement {sky130_fd_sc_hd__fill_*}
global_connect
check_placement
save_stage 5_2_repair

# Detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
set report [open $report_dir/5_route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $router_violations"
check_antennas -report_file $report_dir/5_route_antennas.rpt
