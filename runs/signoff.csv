name,figure,value
moorea_rob,bench_cycles,3140
moorea_rob,bench_dispatch_per_kcycle,1000
moorea_rob,bench_retire_latency_cycles,4
moorea_rob,bench_retire_per_kcycle,1000
moorea_rob,cell_area_um2,2158.9
moorea_rob,core_area_um2,48310.3
moorea_rob,die_area_um2,49264.6
moorea_rob,excepted_endpoints,692
moorea_rob,exceptions,22
moorea_rob,hold_slack_ns,0.014271
moorea_rob,max_delays_ns,33.5667
moorea_rob,period_ns,1.0667
moorea_rob,power_mw,68.2375
moorea_rob,setup_slack_ns,0.105076
moorea_rob,synth_cells,8739
moorea_rob,timed_endpoints,26353
moorea_rob,wire_length_um,165224
rob_bank,bench_cycles,3140
rob_bank,bench_dispatch_per_kcycle,1000
rob_bank,bench_retire_latency_cycles,4
rob_bank,bench_retire_per_kcycle,1000
rob_bank,cell_area_um2,1738.29
rob_bank,core_area_um2,3942.99
rob_bank,die_area_um2,4235.4
rob_bank,excepted_endpoints,0
rob_bank,exceptions,6
rob_bank,hold_slack_ns,0.009459
rob_bank,period_ns,1.0667
rob_bank,power_mw,13.6372
rob_bank,setup_slack_ns,0.042138
rob_bank,synth_cells,9854
rob_bank,timed_endpoints,15656
rob_bank,wire_length_um,93826.7
