name,figure,value
rxeq_part,bench_burst_latency_cycles,1361
rxeq_part,bench_workload_end_ns,2.92322e+06
rxeq_part,cell_area_um2,647196
rxeq_part,core_area_um2,1.9088e+06
rxeq_part,die_area_um2,1.96069e+06
rxeq_part,excepted_endpoints,0
rxeq_part,exceptions,8
rxeq_part,hold_slack_ns,0.039372
rxeq_part,period_ns,8.695
rxeq_part,power_mw,24.604
rxeq_part,setup_slack_ns,0.153104
rxeq_part,synth_cells,35545
rxeq_part,timed_endpoints,28006
rxeq_part,wire_length_um,2.76013e+06
rxeq_top,bench_burst_latency_cycles,1361
rxeq_top,bench_workload_end_ns,2.92322e+06
rxeq_top,cell_area_um2,250200
rxeq_top,core_area_um2,9.15926e+06
rxeq_top,die_area_um2,9.50304e+06
rxeq_top,excepted_endpoints,1492
rxeq_top,exceptions,10
rxeq_top,hold_slack_ns,0.07436
rxeq_top,max_delays_ns,8.695
rxeq_top,period_ns,8.695
rxeq_top,power_mw,119.707
rxeq_top,setup_slack_ns,0.386609
rxeq_top,synth_cells,9368
rxeq_top,timed_endpoints,15786
rxeq_top,wire_length_um,1.33464e+06
