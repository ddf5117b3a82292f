# Functional mode of shg in the ECO revision, with the link neighbor's final budgets
set sdc_mode func
set lane_delay 6.9
set readout_delay 6.9
source constraints/shg.sdc
