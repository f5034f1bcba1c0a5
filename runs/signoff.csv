name,figure,value
tdf,bench_cycles,22267
tdf,bench_latency_in_flight_cycles,15
tdf,bench_latency_plain_cycles,10
tdf,bench_latency_three_layer_cycles,20
tdf,bench_mpps,600
tdf,bench_mpps_mixed,599.9
tdf,cell_area_um2,10320.7
tdf,core_area_um2,66105.7
tdf,die_area_um2,68552.6
tdf,excepted_endpoints,1198
tdf,exceptions,12
tdf,hold_slack_ns,0.002232
tdf,max_delays_ns,0.833
tdf,period_ns,0.833
tdf,power_mw,145.851
tdf,setup_slack_ns,0.041515
tdf,synth_cells,48542
tdf,timed_endpoints,52303
tdf,wire_length_um,1.23719e+06
