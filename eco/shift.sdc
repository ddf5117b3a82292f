# Scan shift mode of shg after the ECO: tighter lane and readout budgets
set sdc_mode shift
set lane_delay 6.9
set readout_delay 6.9
source constraints/shg.sdc
