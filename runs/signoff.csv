name,figure,value
okara_eq,bench_burst_interval_cycles,2161
okara_eq,bench_cycles,18039
okara_eq,bench_latency_cycles,2247
okara_eq,cell_area_um2,1.37565e+06
okara_eq,core_area_um2,8.10267e+06
okara_eq,die_area_um2,8.23831e+06
okara_eq,excepted_endpoints,172
okara_eq,exceptions,10
okara_eq,hold_slack_ns,0.102848
okara_eq,max_delays_ns,10
okara_eq,period_ns,10
okara_eq,power_mw,299.021
okara_eq,setup_slack_ns,1.09114
okara_eq,synth_cells,113962
okara_eq,timed_endpoints,86323
okara_eq,wire_length_um,8.46081e+06
okara_eq_b,bench_burst_interval_cycles,2161
okara_eq_b,bench_cycles,18039
okara_eq_b,bench_latency_cycles,2247
okara_eq_b,cell_area_um2,1.37565e+06
okara_eq_b,core_area_um2,8.10267e+06
okara_eq_b,die_area_um2,8.23831e+06
okara_eq_b,eco_added_resized_pct,0
okara_eq_b,eco_moved_pct,0
okara_eq_b,excepted_endpoints,172
okara_eq_b,exceptions,10
okara_eq_b,hold_slack_ns,0.102848
okara_eq_b,max_delays_ns,9.615
okara_eq_b,period_ns,9.615
okara_eq_b,power_mw,308.222
okara_eq_b,setup_slack_ns,0.706142
okara_eq_b,synth_cells,113962
okara_eq_b,timed_endpoints,86323
okara_eq_b,wire_length_um,8.46081e+06
