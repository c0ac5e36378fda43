name,figure,value
mansoura_ae,bench_latency_cycles,13
mansoura_ae,bench_mpps,166.67
mansoura_ae,bench_traffic_end_ns,14738
mansoura_ae,bench_traffic_start_ns,11087
mansoura_ae,cell_area_um2,10283.8
mansoura_ae,core_area_um2,53173.8
mansoura_ae,die_area_um2,54195.6
mansoura_ae,excepted_endpoints,176
mansoura_ae,exceptions,16
mansoura_ae,hold_slack_ns,0.00697
mansoura_ae,max_delays_ns,1
mansoura_ae,period_ns,1
mansoura_ae,power_mw,74.6675
mansoura_ae,setup_slack_ns,0.045589
mansoura_ae,synth_cells,48961
mansoura_ae,timed_endpoints,52132
mansoura_ae,wire_length_um,1.24461e+06
mansoura_ae_eco,bench_latency_cycles,13
mansoura_ae_eco,bench_mpps,166.67
mansoura_ae_eco,bench_traffic_end_ns,14738
mansoura_ae_eco,bench_traffic_start_ns,11087
mansoura_ae_eco,cell_area_um2,10195.3
mansoura_ae_eco,core_area_um2,53173.8
mansoura_ae_eco,die_area_um2,54195.6
mansoura_ae_eco,excepted_endpoints,176
mansoura_ae_eco,exceptions,16
mansoura_ae_eco,hold_slack_ns,0.006683
mansoura_ae_eco,max_delays_ns,1
mansoura_ae_eco,period_ns,1
mansoura_ae_eco,power_mw,73.0316
mansoura_ae_eco,setup_slack_ns,0.064284
mansoura_ae_eco,synth_cells,49364
mansoura_ae_eco,timed_endpoints,52128
mansoura_ae_eco,wire_length_um,1.17709e+06
