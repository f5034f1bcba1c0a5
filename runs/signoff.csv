name,figure,value
tdf,bench_cycles,22267
tdf,bench_latency_in_flight_cycles,15
tdf,bench_latency_plain_cycles,10
tdf,bench_latency_three_layer_cycles,20
tdf,bench_mpps,600
tdf,bench_mpps_mixed,599.9
tdf,bench_mpps_random,565
tdf,cell_area_um2,10830.5
tdf,core_area_um2,66105.7
tdf,die_area_um2,68552.6
tdf,excepted_endpoints,1198
tdf,exceptions,12
tdf,hold_slack_ns,0.003905
tdf,max_delays_ns,0.833
tdf,period_ns,0.833
tdf,power_mw,148.233
tdf,setup_slack_ns,0.047753
tdf,synth_cells,48635
tdf,timed_endpoints,52315
tdf,wire_length_um,1.22337e+06
tdf-compact,bench_cycles,22267
tdf-compact,bench_latency_in_flight_cycles,15
tdf-compact,bench_latency_plain_cycles,10
tdf-compact,bench_latency_three_layer_cycles,20
tdf-compact,bench_mpps,600
tdf-compact,bench_mpps_mixed,599.9
tdf-compact,bench_mpps_random,565
tdf-compact,cell_area_um2,10311.3
tdf-compact,core_area_um2,52594.1
tdf-compact,die_area_um2,54705.5
tdf-compact,die_aspect,1.5775
tdf-compact,excepted_endpoints,1198
tdf-compact,exceptions,12
tdf-compact,hold_slack_ns,0.0052
tdf-compact,max_delays_ns,0.833
tdf-compact,period_ns,0.833
tdf-compact,power_mw,148.237
tdf-compact,setup_slack_ns,0.024353
tdf-compact,synth_cells,50967
tdf-compact,timed_endpoints,52697
tdf-compact,wire_length_um,1.24826e+06
tdf-fast,bench_cycles,22381
tdf-fast,bench_latency_in_flight_cycles,15
tdf-fast,bench_latency_plain_cycles,10
tdf-fast,bench_latency_three_layer_cycles,20
tdf-fast,bench_mpps,600
tdf-fast,bench_mpps_mixed,599.9
tdf-fast,bench_mpps_random,565
tdf-fast,cell_area_um2,10500.1
tdf-fast,core_area_um2,66105.7
tdf-fast,die_area_um2,68552.6
tdf-fast,excepted_endpoints,1198
tdf-fast,exceptions,12
tdf-fast,hold_slack_ns,0.002299
tdf-fast,max_delays_ns,0.769
tdf-fast,mpps_random_at_1300,612.083
tdf-fast,period_ns,0.769
tdf-fast,power_mw,158.523
tdf-fast,setup_slack_ns,0.009438
tdf-fast,synth_cells,50701
tdf-fast,timed_endpoints,52709
tdf-fast,wire_length_um,1.33013e+06
tdf-final,bench_cycles,22267
tdf-final,bench_latency_in_flight_cycles,15
tdf-final,bench_latency_plain_cycles,10
tdf-final,bench_latency_three_layer_cycles,20
tdf-final,bench_mpps,600
tdf-final,bench_mpps_mixed,599.9
tdf-final,bench_mpps_random,565
tdf-final,cell_area_um2,11040.3
tdf-final,core_area_um2,66105.7
tdf-final,die_area_um2,68552.6
tdf-final,excepted_endpoints,1198
tdf-final,exceptions,12
tdf-final,hold_slack_ns,0.001092
tdf-final,max_delays_ns,0.833
tdf-final,period_ns,0.833
tdf-final,power_mw,149.503
tdf-final,setup_slack_ns,0.0205
tdf-final,synth_cells,50667
tdf-final,timed_endpoints,52697
tdf-final,wire_length_um,1.28943e+06
tdf-metal,bench_cycles,22267
tdf-metal,bench_latency_in_flight_cycles,15
tdf-metal,bench_latency_plain_cycles,10
tdf-metal,bench_latency_three_layer_cycles,20
tdf-metal,bench_mpps,600
tdf-metal,bench_mpps_mixed,599.9
tdf-metal,bench_mpps_random,565
tdf-metal,cell_area_um2,11040.3
tdf-metal,core_area_um2,66105.7
tdf-metal,die_area_um2,68552.6
tdf-metal,excepted_endpoints,1198
tdf-metal,exceptions,12
tdf-metal,hold_slack_ns,0.001092
tdf-metal,max_delays_ns,0.833
tdf-metal,period_ns,0.833
tdf-metal,power_mw,149.515
tdf-metal,setup_slack_ns,0.0205
tdf-metal,synth_cells,50967
tdf-metal,timed_endpoints,52697
tdf-metal,wire_length_um,1.29231e+06
