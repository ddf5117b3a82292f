# Trial clock tree on the placed design: insertion delay, skew and the
# port registers' offset from the mean arrival

source flow/setup.tcl

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable {*}$tree_options
set_propagated_clock [all_clocks]
save_stage 4_cts_trial

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late rising arrival at each pin, with its spread
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# Sinks of clk: register and macro clock pins
set sinks {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == true"] {
  if {[get_property $pin clocks] ne "" && [get_name [get_property $pin clocks]] eq "clk"} {
    lappend sinks $pin
  }
}
set macro_sinks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] -filter "is_clock == true"]
lassign [arrivals $sinks] earliest latest mean

# Port registers: the first flops behind the lane and readout inputs and
# the last flops ahead of the lane and readout outputs
set port_registers {}
foreach pin [get_fanout -from [get_ports {lane*_data[*] lane*_valid readout_ready}] -endpoints_only -flat] {
  lappend port_registers [get_cells -of_objects $pin]
}
foreach pin [get_fanin -to [get_ports {lane*_ready readout_data[*] readout_valid readout_last}] -startpoints_only -flat] {
  lappend port_registers [get_cells -of_objects $pin]
}
set port_clock_pins {}
foreach cell [lsort -unique $port_registers] {
  lappend port_clock_pins [get_pins -of_objects $cell -filter "is_register_clock == true"]
}
lassign [arrivals $port_clock_pins] port_earliest port_latest port_mean
set port_offset [expr {max($port_latest - $mean, $mean - $port_earliest)}]

set summary [open $report_dir/4_cts_trial.txt w]
puts $summary "clk_sinks [llength $sinks]"
puts $summary "macro_clock_pins [llength $macro_sinks]"
puts $summary "insertion_delay_ns [format %.3f $latest]"
puts $summary "earliest_arrival_ns [format %.3f $earliest]"
puts $summary "mean_arrival_ns [format %.3f $mean]"
puts $summary "skew_ns [format %.3f [expr {$latest - $earliest}]]"
puts $summary "port_registers [llength $port_clock_pins]"
puts $summary "port_register_arrival_ns [format %.3f $port_earliest] [format %.3f $port_latest]"
puts $summary "port_register_offset_ns [format %.3f $port_offset]"
close $summary

report_clock_skew > $report_dir/4_cts_trial_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $report_dir/4_cts_trial_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $report_dir/4_cts_trial_hold.rpt
set timing [open $report_dir/4_cts_trial.txt a]
puts $timing "wns_ns [format %.3f [worst_slack -max]]"
puts $timing "tns_ns [format %.3f [total_negative_slack -max]]"
puts $timing "hold_wns_ns [format %.3f [worst_slack -min]]"
close $timing
