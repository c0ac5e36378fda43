name,figure,value
mansoura_ae,bench_latency_cycles,13
mansoura_ae,bench_mpps,150.02
mansoura_ae,bench_traffic_end_ns,15870
mansoura_ae,bench_traffic_start_ns,11814
mansoura_ae,cell_area_um2,9885.98
mansoura_ae,core_area_um2,53173.8
mansoura_ae,die_area_um2,54195.6
mansoura_ae,excepted_endpoints,176
mansoura_ae,exceptions,16
mansoura_ae,hold_slack_ns,0.005052
mansoura_ae,max_delays_ns,1.111
mansoura_ae,period_ns,1.111
mansoura_ae,power_mw,96.6794
mansoura_ae,setup_slack_ns,0.072318
mansoura_ae,synth_cells,48769
mansoura_ae,timed_endpoints,51422
mansoura_ae,wire_length_um,1.20541e+06
mansoura_ae_eco,bench_latency_cycles,13
mansoura_ae_eco,bench_mpps,150.02
mansoura_ae_eco,bench_traffic_end_ns,15870
mansoura_ae_eco,bench_traffic_start_ns,11814
mansoura_ae_eco,cell_area_um2,9953.87
mansoura_ae_eco,core_area_um2,53173.8
mansoura_ae_eco,die_area_um2,54195.6
mansoura_ae_eco,excepted_endpoints,176
mansoura_ae_eco,exceptions,16
mansoura_ae_eco,hold_slack_ns,0.005052
mansoura_ae_eco,max_delays_ns,1.111
mansoura_ae_eco,period_ns,1.111
mansoura_ae_eco,power_mw,96.7181
mansoura_ae_eco,setup_slack_ns,0.057545
mansoura_ae_eco,synth_cells,49301
mansoura_ae_eco,timed_endpoints,51620
mansoura_ae_eco,wire_length_um,1.22244e+06
