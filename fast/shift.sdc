# Scan shift mode of the 100 MHz speed grade
set sdc_mode shift
set core_period 10.0
set lane_delay 5.2
set readout_delay 5.2
source constraints/shg.sdc
