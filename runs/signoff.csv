name,figure,value
shg,bench_increments_per_cycle,3.78
shg,cell_area_um2,240482
shg,core_area_um2,5.4485e+06
shg,die_area_um2,5.55416e+06
shg,excepted_endpoints,3600
shg,exceptions,8
shg,hold_slack_ns,0.094194
shg,max_delays_ns,53.333
shg,period_ns,13.333
shg,power_mw,104.044
shg,setup_slack_ns,1.08924
shg,synth_cells,16732
shg,timed_endpoints,21250
shg,wire_length_um,1.79794e+06
shg_compact,bench_increments_per_cycle,3.76
shg_compact,cell_area_um2,243597
shg_compact,core_area_um2,4.08707e+06
shg_compact,die_area_um2,4.18035e+06
shg_compact,excepted_endpoints,3596
shg_compact,exceptions,8
shg_compact,hold_slack_ns,0.055964
shg_compact,max_delays_ns,53.333
shg_compact,period_ns,13.333
shg_compact,power_mw,105.43
shg_compact,setup_slack_ns,0.601257
shg_compact,synth_cells,16857
shg_compact,timed_endpoints,21248
shg_compact,wire_length_um,1.77979e+06
shg_eco,bench_increments_per_cycle,3.78
shg_eco,cell_area_um2,241691
shg_eco,core_area_um2,5.4485e+06
shg_eco,die_area_um2,5.55416e+06
shg_eco,eco_disturbance,216
shg_eco,excepted_endpoints,3606
shg_eco,exceptions,8
shg_eco,hold_slack_ns,0.108182
shg_eco,max_delays_ns,53.333
shg_eco,period_ns,13.333
shg_eco,power_mw,104.088
shg_eco,setup_slack_ns,0.610879
shg_eco,synth_cells,16732
shg_eco,timed_endpoints,21253
shg_eco,wire_length_um,1.88596e+06
shg_fast,bench_increments_per_cycle,3.76
shg_fast,cell_area_um2,256829
shg_fast,core_area_um2,5.4485e+06
shg_fast,die_area_um2,5.55416e+06
shg_fast,excepted_endpoints,3596
shg_fast,exceptions,8
shg_fast,hold_slack_ns,0.055252
shg_fast,max_delays_ns,50
shg_fast,period_ns,10
shg_fast,power_mw,140.941
shg_fast,setup_slack_ns,0.677943
shg_fast,synth_cells,17210
shg_fast,timed_endpoints,21248
shg_fast,wire_length_um,1.89776e+06
shg_lowpower,bench_increments_per_cycle,3.76
shg_lowpower,cell_area_um2,240467
shg_lowpower,core_area_um2,4.08707e+06
shg_lowpower,die_area_um2,4.18035e+06
shg_lowpower,excepted_endpoints,3654
shg_lowpower,exceptions,8
shg_lowpower,hold_slack_ns,0.068631
shg_lowpower,max_delays_ns,53.333
shg_lowpower,period_ns,13.333
shg_lowpower,power_mw,82.5744
shg_lowpower,setup_slack_ns,1.03136
shg_lowpower,synth_cells,15600
shg_lowpower,timed_endpoints,20798
shg_lowpower,wire_length_um,1.72865e+06
shg_metal_eco,bench_increments_per_cycle,3.76
shg_metal_eco,cell_area_um2,241691
shg_metal_eco,core_area_um2,5.4485e+06
shg_metal_eco,die_area_um2,5.55416e+06
shg_metal_eco,excepted_endpoints,3606
shg_metal_eco,exceptions,8
shg_metal_eco,hold_slack_ns,0.10726
shg_metal_eco,max_delays_ns,53.333
shg_metal_eco,period_ns,13.333
shg_metal_eco,power_mw,104.135
shg_metal_eco,setup_slack_ns,0.61127
shg_metal_eco,synth_cells,16856
shg_metal_eco,timed_endpoints,21253
shg_metal_eco,wire_length_um,1.89215e+06
