name,figure,value
mansoura_ae,bench_latency_cycles,13
mansoura_ae,bench_mpps,150.02
mansoura_ae,bench_traffic_end_ns,15870
mansoura_ae,bench_traffic_start_ns,11814
mansoura_ae,cell_area_um2,9798.61
mansoura_ae,core_area_um2,53173.8
mansoura_ae,die_area_um2,54195.6
mansoura_ae,excepted_endpoints,176
mansoura_ae,exceptions,16
mansoura_ae,hold_slack_ns,0.007121
mansoura_ae,max_delays_ns,1.111
mansoura_ae,period_ns,1.111
mansoura_ae,power_mw,104.774
mansoura_ae,setup_slack_ns,0.074247
mansoura_ae,synth_cells,49301
mansoura_ae,timed_endpoints,51620
mansoura_ae,wire_length_um,1.16662e+06
