name,figure,value
mansoura_ae,bench_latency_cycles,13
mansoura_ae,bench_mpps,150.02
mansoura_ae,bench_traffic_end_ns,15870
mansoura_ae,bench_traffic_start_ns,11814
mansoura_ae,cell_area_um2,9922.48
mansoura_ae,core_area_um2,53173.8
mansoura_ae,die_area_um2,54195.6
mansoura_ae,excepted_endpoints,176
mansoura_ae,exceptions,16
mansoura_ae,hold_slack_ns,0.006896
mansoura_ae,max_delays_ns,1.111
mansoura_ae,period_ns,1.111
mansoura_ae,power_mw,68.9702
mansoura_ae,setup_slack_ns,0.080416
mansoura_ae,synth_cells,48821
mansoura_ae,timed_endpoints,51656
mansoura_ae,wire_length_um,1.20431e+06
