name,figure,value
rxeq_part,bench_burst_latency_cycles,1361
rxeq_part,bench_workload_end_ns,2.92322e+06
rxeq_part,cell_area_um2,663370
rxeq_part,core_area_um2,1.92284e+06
rxeq_part,die_area_um2,1.96862e+06
rxeq_part,excepted_endpoints,0
rxeq_part,exceptions,8
rxeq_part,hold_slack_ns,0.049125
rxeq_part,period_ns,8.695
rxeq_part,power_mw,24.831
rxeq_part,setup_slack_ns,0.139222
rxeq_part,synth_cells,35963
rxeq_part,timed_endpoints,28146
rxeq_part,wire_length_um,2.84047e+06
rxeq_top,bench_burst_latency_cycles,1361
rxeq_top,bench_workload_end_ns,2.92322e+06
rxeq_top,cell_area_um2,250320
rxeq_top,core_area_um2,9.19214e+06
rxeq_top,die_area_um2,9.52923e+06
rxeq_top,excepted_endpoints,1492
rxeq_top,exceptions,10
rxeq_top,hold_slack_ns,0.062984
rxeq_top,max_delays_ns,8.695
rxeq_top,period_ns,8.695
rxeq_top,power_mw,120.519
rxeq_top,setup_slack_ns,0.356405
rxeq_top,synth_cells,9368
rxeq_top,timed_endpoints,15786
rxeq_top,wire_length_um,1.33056e+06
