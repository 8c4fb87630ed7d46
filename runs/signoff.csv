name,figure,value
rxeq_part,bench_burst_latency_cycles,1361
rxeq_part,bench_workload_end_ns,2.92322e+06
rxeq_part,cell_area_um2,648681
rxeq_part,core_area_um2,1.8957e+06
rxeq_part,die_area_um2,1.95275e+06
rxeq_part,excepted_endpoints,0
rxeq_part,exceptions,9
rxeq_part,hold_slack_ns,0.077314
rxeq_part,period_ns,8.695
rxeq_part,power_mw,24.6615
rxeq_part,setup_slack_ns,0.166767
rxeq_part,synth_cells,34983
rxeq_part,timed_endpoints,24426
rxeq_part,wire_length_um,2.78043e+06
rxeq_top,bench_burst_latency_cycles,1361
rxeq_top,bench_workload_end_ns,2.92322e+06
rxeq_top,cell_area_um2,250262
rxeq_top,core_area_um2,9.12637e+06
rxeq_top,die_area_um2,9.50304e+06
rxeq_top,excepted_endpoints,1494
rxeq_top,exceptions,11
rxeq_top,hold_slack_ns,0.071671
rxeq_top,max_delays_ns,8.695
rxeq_top,period_ns,8.695
rxeq_top,power_mw,119.944
rxeq_top,setup_slack_ns,0.426997
rxeq_top,synth_cells,9380
rxeq_top,timed_endpoints,14099
rxeq_top,wire_length_um,1.31131e+06
