# Scan shift mode of shg
set sdc_mode shift
source constraints/shg.sdc
