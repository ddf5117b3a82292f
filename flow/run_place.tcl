# Placement stage, through global placement

source flow/setup.tcl

source flow/place.tcl
save_stage 3_place

set ::env(STAGE) 3_place
source flow/report.tcl
