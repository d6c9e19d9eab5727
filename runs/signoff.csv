name,figure,value
moorea_rob,bench_cycles,3140
moorea_rob,bench_dispatch_per_kcycle,1000
moorea_rob,bench_retire_latency_cycles,4
moorea_rob,bench_retire_per_kcycle,1000
moorea_rob,cell_area_um2,2160.35
moorea_rob,core_area_um2,48310.3
moorea_rob,die_area_um2,49264.6
moorea_rob,excepted_endpoints,832
moorea_rob,exceptions,20
moorea_rob,hold_slack_ns,0.013785
moorea_rob,max_delays_ns,31.0667
moorea_rob,period_ns,1.0667
moorea_rob,power_mw,67.5583
moorea_rob,setup_slack_ns,0.062147
moorea_rob,synth_cells,9054
moorea_rob,timed_endpoints,26869
moorea_rob,wire_length_um,173357
moorea_rob_1066,bench_cycles,3144
moorea_rob_1066,bench_dispatch_per_kcycle,1000
moorea_rob_1066,bench_retire_latency_cycles,4
moorea_rob_1066,bench_retire_per_kcycle,1000
moorea_rob_1066,cell_area_um2,2146.44
moorea_rob_1066,core_area_um2,48310.3
moorea_rob_1066,die_area_um2,49264.6
moorea_rob_1066,excepted_endpoints,832
moorea_rob_1066,exceptions,20
moorea_rob_1066,hold_slack_ns,0.011153
moorea_rob_1066,max_delays_ns,30.9375
moorea_rob_1066,period_ns,0.9375
moorea_rob_1066,power_mw,76.0858
moorea_rob_1066,setup_slack_ns,0.033285
moorea_rob_1066,synth_cells,9046
moorea_rob_1066,timed_endpoints,26849
moorea_rob_1066,wire_length_um,171715
moorea_rob_1066_rev2,bench_cycles,3144
moorea_rob_1066_rev2,bench_dispatch_per_kcycle,1000
moorea_rob_1066_rev2,bench_retire_latency_cycles,4
moorea_rob_1066_rev2,bench_retire_per_kcycle,1000
moorea_rob_1066_rev2,cell_area_um2,2100.96
moorea_rob_1066_rev2,core_area_um2,48310.3
moorea_rob_1066_rev2,die_area_um2,49264.6
moorea_rob_1066_rev2,excepted_endpoints,710
moorea_rob_1066_rev2,exceptions,22
moorea_rob_1066_rev2,hold_slack_ns,0.014352
moorea_rob_1066_rev2,max_delays_ns,33.4375
moorea_rob_1066_rev2,period_ns,0.9375
moorea_rob_1066_rev2,power_mw,76.3226
moorea_rob_1066_rev2,setup_slack_ns,0.033883
moorea_rob_1066_rev2,synth_cells,8636
moorea_rob_1066_rev2,timed_endpoints,26485
moorea_rob_1066_rev2,wire_length_um,166551
moorea_rob_rev2,bench_cycles,3140
moorea_rob_rev2,bench_dispatch_per_kcycle,1000
moorea_rob_rev2,bench_retire_latency_cycles,4
moorea_rob_rev2,bench_retire_per_kcycle,1000
moorea_rob_rev2,cell_area_um2,2097.77
moorea_rob_rev2,core_area_um2,48310.3
moorea_rob_rev2,die_area_um2,49264.6
moorea_rob_rev2,excepted_endpoints,692
moorea_rob_rev2,exceptions,22
moorea_rob_rev2,hold_slack_ns,0.01406
moorea_rob_rev2,max_delays_ns,33.5667
moorea_rob_rev2,period_ns,1.0667
moorea_rob_rev2,power_mw,67.1572
moorea_rob_rev2,setup_slack_ns,0.095781
moorea_rob_rev2,synth_cells,8808
moorea_rob_rev2,timed_endpoints,26473
moorea_rob_rev2,wire_length_um,169913
rob_bank,bench_cycles,3140
rob_bank,bench_dispatch_per_kcycle,1000
rob_bank,bench_retire_latency_cycles,4
rob_bank,bench_retire_per_kcycle,1000
rob_bank,cell_area_um2,1594.51
rob_bank,core_area_um2,3942.99
rob_bank,die_area_um2,4235.4
rob_bank,excepted_endpoints,0
rob_bank,exceptions,6
rob_bank,hold_slack_ns,0.010239
rob_bank,period_ns,1.0667
rob_bank,power_mw,13.4036
rob_bank,setup_slack_ns,0.047502
rob_bank,synth_cells,10291
rob_bank,timed_endpoints,15395
rob_bank,wire_length_um,80799.7
rob_bank_1066,bench_cycles,3144
rob_bank_1066,bench_dispatch_per_kcycle,1000
rob_bank_1066,bench_retire_latency_cycles,4
rob_bank_1066,bench_retire_per_kcycle,1000
rob_bank_1066,cell_area_um2,1596.45
rob_bank_1066,core_area_um2,3942.99
rob_bank_1066,die_area_um2,4235.4
rob_bank_1066,excepted_endpoints,0
rob_bank_1066,exceptions,6
rob_bank_1066,hold_slack_ns,0.010155
rob_bank_1066,period_ns,0.9375
rob_bank_1066,power_mw,15.052
rob_bank_1066,setup_slack_ns,0.023702
rob_bank_1066,synth_cells,10305
rob_bank_1066,timed_endpoints,15391
rob_bank_1066,wire_length_um,79022.4
