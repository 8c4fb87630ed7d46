name,figure,value
rxeq_part,bench_burst_latency_cycles,312
rxeq_part,cell_area_um2,641537
rxeq_part,core_area_um2,1.91359e+06
rxeq_part,die_area_um2,1.96466e+06
rxeq_part,excepted_endpoints,0
rxeq_part,exceptions,9
rxeq_part,hold_slack_ns,0.059513
rxeq_part,period_ns,8.695
rxeq_part,power_mw,24.309
rxeq_part,setup_slack_ns,0.226755
rxeq_part,synth_cells,36521
rxeq_part,timed_endpoints,24333
rxeq_part,wire_length_um,2.70685e+06
rxeq_top,bench_burst_latency_cycles,312
rxeq_top,cell_area_um2,261604
rxeq_top,core_area_um2,9.1757e+06
rxeq_top,die_area_um2,9.50304e+06
rxeq_top,excepted_endpoints,1494
rxeq_top,exceptions,11
rxeq_top,hold_slack_ns,0.136315
rxeq_top,max_delays_ns,8.695
rxeq_top,period_ns,8.695
rxeq_top,power_mw,119.762
rxeq_top,setup_slack_ns,0.107223
rxeq_top,synth_cells,9380
rxeq_top,timed_endpoints,14099
rxeq_top,wire_length_um,1.62107e+06
