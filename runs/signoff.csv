name,figure,value
moorea_rob,bench_cycles,3140
moorea_rob,bench_dispatch_per_kcycle,1000
moorea_rob,bench_retire_latency_cycles,4
moorea_rob,bench_retire_per_kcycle,1000
moorea_rob,cell_area_um2,2140.5
moorea_rob,core_area_um2,48310.3
moorea_rob,die_area_um2,49264.6
moorea_rob,excepted_endpoints,710
moorea_rob,exceptions,22
moorea_rob,hold_slack_ns,0.014365
moorea_rob,max_delays_ns,33.5667
moorea_rob,period_ns,1.0667
moorea_rob,power_mw,67.7995
moorea_rob,setup_slack_ns,0.043487
moorea_rob,synth_cells,8875
moorea_rob,timed_endpoints,26493
moorea_rob,wire_length_um,168711
moorea_rob_1066,bench_cycles,3144
moorea_rob_1066,bench_dispatch_per_kcycle,1000
moorea_rob_1066,bench_retire_latency_cycles,4
moorea_rob_1066,bench_retire_per_kcycle,1000
moorea_rob_1066,cell_area_um2,2089.33
moorea_rob_1066,core_area_um2,48310.3
moorea_rob_1066,die_area_um2,49264.6
moorea_rob_1066,excepted_endpoints,692
moorea_rob_1066,exceptions,22
moorea_rob_1066,hold_slack_ns,0.010824
moorea_rob_1066,max_delays_ns,33.4375
moorea_rob_1066,period_ns,0.9375
moorea_rob_1066,power_mw,77.249
moorea_rob_1066,setup_slack_ns,0.035861
moorea_rob_1066,synth_cells,8647
moorea_rob_1066,timed_endpoints,26493
moorea_rob_1066,wire_length_um,164990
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
rob_bank,cell_area_um2,1578.29
rob_bank,core_area_um2,3942.99
rob_bank,die_area_um2,4235.4
rob_bank,excepted_endpoints,0
rob_bank,exceptions,6
rob_bank,hold_slack_ns,0.010121
rob_bank,period_ns,1.0667
rob_bank,power_mw,13.4441
rob_bank,setup_slack_ns,0.04815
rob_bank,synth_cells,9984
rob_bank,timed_endpoints,15724
rob_bank,wire_length_um,78361.3
rob_bank_1066,bench_cycles,3144
rob_bank_1066,bench_dispatch_per_kcycle,1000
rob_bank_1066,bench_retire_latency_cycles,4
rob_bank_1066,bench_retire_per_kcycle,1000
rob_bank_1066,cell_area_um2,1586.71
rob_bank_1066,core_area_um2,3942.99
rob_bank_1066,die_area_um2,4235.4
rob_bank_1066,excepted_endpoints,0
rob_bank_1066,exceptions,6
rob_bank_1066,hold_slack_ns,0.008759
rob_bank_1066,period_ns,0.9375
rob_bank_1066,power_mw,15.4353
rob_bank_1066,setup_slack_ns,0.0273
rob_bank_1066,synth_cells,9962
rob_bank_1066,timed_endpoints,15724
rob_bank_1066,wire_length_um,80614.6
