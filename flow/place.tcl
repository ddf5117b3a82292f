# Global placement with scan stitching between two passes

set density $::env(PLACE_DENSITY)
flow_hook before_placement

# A first pass gives the flops places to order the chains by
global_placement -density $density -random_seed 1
save_stage 3_1_place_first

source flow/scan_stitch.tcl
save_stage 3_2_scan

# Timing-driven pass, then a buffer at each port, so that no long wire hangs
# on a pin, and buffers and sizes for slew, load and fanout, which also give
# scan_en its buffer tree, and for setup
global_placement -incremental -timing_driven -density $density

# Spare groups where the logic now lies, ahead of repair, which leaves them
# alone
source flow/spares.tcl
place_spares
save_stage 3_2_spares

flow_hook before_repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
top_up_spares
source flow/port_cells.tcl
name_port_cells
save_stage 3_3_place
