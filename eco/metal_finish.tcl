# Checks and writes the metal-only layout from the spliced DEF

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $::env(NUM_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $flow_dir/6_metal_spliced.def
set block [ord::get_db_block]

check_placement
set antenna_violations [check_antennas -report_file $report_dir/6_metal_antennas.rpt]
puts "antenna violations: $antenna_violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the metal-only change"
}

# The router's checker over the whole layout, fixed wires included
detailed_route -check_only -output_drc $report_dir/6_metal_drc.rpt -verbose 1
set report [open $report_dir/6_metal_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations: $router_violations"
if {$router_violations > 0} {
  error "$router_violations router violations on the metal-only layout"
}

# DEF carries no dont_touch: the spares, used or not, get it back
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

write_db $flow_dir/6_metal.odb
write_def $flow_dir/6_metal.def
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $flow_dir/6_metal.v
