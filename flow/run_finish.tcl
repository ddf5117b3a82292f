# Final stage

source flow/setup.tcl

source flow/finish.tcl
save_stage 6_final

set ::env(STAGE) 6_final
set routed 1
source flow/report.tcl
