# Functional mode of the 100 MHz speed grade, with the neighbor's share of its period
set sdc_mode func
set core_period 10.0
set lane_delay 5.2
set readout_delay 5.2
source constraints/shg.sdc
