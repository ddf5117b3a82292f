# Final checks and views of the routed block

# Cells that repair put on a port's net since placement take its name too
source flow/port_cells.tcl
name_port_cells

global_connect
check_placement
check_power_grid -net VPWR
check_power_grid -net VGND
set antenna_violations [check_antennas -report_file $report_dir/6_final_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations on the routed block"
}

# Netlist without fillers and taps
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $flow_dir/6_final.v
