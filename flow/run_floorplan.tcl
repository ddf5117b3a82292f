# Floorplan stage, from the synthesized netlist to scan flops on a powered floorplan

source flow/setup.tcl

source flow/floorplan.tcl
save_stage 2_1_outline

source flow/macros.tcl
save_stage 2_2_macros

source flow/pins.tcl
save_stage 2_3_pins

source flow/pdn.tcl
save_stage 2_4_pdn

source flow/blockages.tcl
save_stage 2_5_blockages

# Constraints are checked on the netlist as synthesized, since the scan
# inputs of the new flops stay open until the chains are stitched.
set ::env(STAGE) 2_floorplan
source flow/report.tcl

source flow/scan_swap.tcl
save_stage 2_floorplan
