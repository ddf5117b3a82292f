# Routing stage

source flow/setup.tcl

source flow/route.tcl
save_stage 5_route

set ::env(STAGE) 5_route
set routed 1
source flow/report.tcl
