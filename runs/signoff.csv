name,figure,value
okara_eq,bench_burst_interval_cycles,2161
okara_eq,bench_cycles,18027
okara_eq,bench_latency_cycles,2247
okara_eq,cell_area_um2,1.36318e+06
okara_eq,core_area_um2,8.10267e+06
okara_eq,die_area_um2,8.23831e+06
okara_eq,excepted_endpoints,160
okara_eq,exceptions,9
okara_eq,hold_slack_ns,0.104073
okara_eq,max_delays_ns,10
okara_eq,period_ns,10
okara_eq,power_mw,302.892
okara_eq,setup_slack_ns,0.40817
okara_eq,synth_cells,113864
okara_eq,timed_endpoints,86189
okara_eq,wire_length_um,8.3149e+06
