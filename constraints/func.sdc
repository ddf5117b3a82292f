# Functional mode of shg
set sdc_mode func
source constraints/shg.sdc
