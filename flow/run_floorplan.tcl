# Floorplan stage, from the synthesized netlist to scan flops on a powered floorplan

source flow/setup.tcl

# Outline, macros, pins, grid and blockages, one script and one saved stage each
set floorplan_stages {2_1_outline 2_2_macros 2_3_pins 2_4_pdn 2_5_blockages}
set floorplan_scripts $::env(FLOORPLAN_SCRIPTS)
if {[llength $floorplan_scripts] != [llength $floorplan_stages]} {
  error "FLOORPLAN_SCRIPTS names [llength $floorplan_scripts] scripts, not one for each of $floorplan_stages"
}
foreach floorplan_stage $floorplan_stages floorplan_script $floorplan_scripts {
  source $floorplan_script
  save_stage $floorplan_stage
}

# Constraints are checked on the netlist as synthesized, since the scan
# inputs of the new flops stay open until the chains are stitched.
set ::env(STAGE) 2_floorplan
source flow/report.tcl

source flow/scan_swap.tcl
save_stage 2_floorplan
