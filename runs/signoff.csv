name,figure,value
mme,bench_latency_cycles,57
mme,bench_step6_cycles,19.5
mme,bench_step9_cycles,45
mme,cell_area_um2,840183
mme,core_area_um2,2.37509e+06
mme,die_area_um2,2.44372e+06
mme,excepted_endpoints,426
mme,exceptions,10
mme,hold_slack_ns,0.059193
mme,max_delays_ns,47.3
mme,period_ns,7.3
mme,power_mw,39.5637
mme,setup_slack_ns,0.149198
mme,synth_cells,35732
mme,timed_endpoints,24133
mme,wire_length_um,3.30747e+06
