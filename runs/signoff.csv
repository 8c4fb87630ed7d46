name,figure,value
rxeq_part,bench_burst_latency_cycles,312
rxeq_part,cell_area_um2,641819
rxeq_part,core_area_um2,1.79866e+06
rxeq_part,die_area_um2,1.90115e+06
rxeq_part,excepted_endpoints,0
rxeq_part,exceptions,9
rxeq_part,hold_slack_ns,0.050555
rxeq_part,period_ns,8.695
rxeq_part,power_mw,24.3245
rxeq_part,setup_slack_ns,0.097502
rxeq_part,synth_cells,36521
rxeq_part,timed_endpoints,24333
rxeq_part,wire_length_um,2.56696e+06
