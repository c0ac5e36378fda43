name,figure,value
mansoura_ae,bench_latency_cycles,13
mansoura_ae,bench_mpps,166.67
mansoura_ae,bench_traffic_end_ns,14710
mansoura_ae,bench_traffic_start_ns,11059
mansoura_ae,cell_area_um2,10195.3
mansoura_ae,core_area_um2,53173.8
mansoura_ae,die_area_um2,54195.6
mansoura_ae,excepted_endpoints,176
mansoura_ae,exceptions,16
mansoura_ae,hold_slack_ns,0.006726
mansoura_ae,max_delays_ns,1
mansoura_ae,period_ns,1
mansoura_ae,power_mw,73.0258
mansoura_ae,setup_slack_ns,0.068338
mansoura_ae,synth_cells,49166
mansoura_ae,timed_endpoints,52128
mansoura_ae,wire_length_um,1.17658e+06
