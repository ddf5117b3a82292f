# Clock tree stage

source flow/setup.tcl

source flow/cts.tcl
save_stage 4_cts

set ::env(STAGE) 4_cts
source flow/report.tcl
