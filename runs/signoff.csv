name,figure,value
shg,bench_increments_per_cycle,3.78
shg,cell_area_um2,238899
shg,core_area_um2,5.4485e+06
shg,die_area_um2,5.55416e+06
shg,excepted_endpoints,3596
shg,exceptions,8
shg,hold_slack_ns,0.106805
shg,max_delays_ns,53.333
shg,period_ns,13.333
shg,power_mw,104.134
shg,setup_slack_ns,1.22564
shg,synth_cells,16444
shg,timed_endpoints,21248
shg,wire_length_um,1.77031e+06
shg_eco,bench_increments_per_cycle,3.78
shg_eco,cell_area_um2,240663
shg_eco,core_area_um2,5.4485e+06
shg_eco,die_area_um2,5.55416e+06
shg_eco,eco_disturbance,222
shg_eco,excepted_endpoints,3596
shg_eco,exceptions,8
shg_eco,hold_slack_ns,0.106687
shg_eco,max_delays_ns,53.333
shg_eco,period_ns,13.333
shg_eco,power_mw,104.242
shg_eco,setup_slack_ns,0.740132
shg_eco,synth_cells,16444
shg_eco,timed_endpoints,21248
shg_eco,wire_length_um,1.86415e+06
shg_metal_eco,bench_increments_per_cycle,3.76
shg_metal_eco,cell_area_um2,240596
shg_metal_eco,core_area_um2,5.4485e+06
shg_metal_eco,die_area_um2,5.55416e+06
shg_metal_eco,excepted_endpoints,3596
shg_metal_eco,exceptions,8
shg_metal_eco,hold_slack_ns,0.108699
shg_metal_eco,max_delays_ns,53.333
shg_metal_eco,period_ns,13.333
shg_metal_eco,power_mw,104.318
shg_metal_eco,setup_slack_ns,0.864439
shg_metal_eco,synth_cells,16673
shg_metal_eco,timed_endpoints,21248
shg_metal_eco,wire_length_um,1.87748e+06
