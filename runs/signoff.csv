name,figure,value
icn_tile,bench_permutation_rate,0.6365
icn_tile,bench_random_rate,0.316
icn_tile,bench_request_latency,7
icn_tile,bench_response_latency,7
icn_tile,bench_stream_rate,0.6378
icn_tile,bench_workload_end_ns,2271.2
icn_tile,bench_workload_start_ns,385.2
icn_tile,cell_area_um2,8760.41
icn_tile,core_area_um2,15610.8
icn_tile,die_area_um2,16256.7
icn_tile,excepted_endpoints,2950
icn_tile,exceptions,4
icn_tile,hold_slack_ns,0.003125
icn_tile,multicycles,3
icn_tile,period_ns,0.943
icn_tile,power_mw,43.4273
icn_tile,setup_slack_ns,0.00606
icn_tile,synth_cells,46872
icn_tile,timed_endpoints,49522
icn_tile,wire_length_um,495039
icn_top,bench_permutation_rate,0.667
icn_top,bench_random_rate,0.3185
icn_top,bench_request_latency,6
icn_top,bench_response_latency,6
icn_top,bench_stream_rate,0.6667
icn_top,bench_workload_end_ns,2090.2
icn_top,bench_workload_start_ns,204.2
icn_top,cell_area_um2,10296.6
icn_top,core_area_um2,373589
icn_top,die_area_um2,383640
icn_top,excepted_endpoints,1052
icn_top,exceptions,16
icn_top,hold_slack_ns,0.008249
icn_top,max_delays_ns,0.943
icn_top,period_ns,0.943
icn_top,power_mw,451.262
icn_top,setup_slack_ns,-0.788471
icn_top,synth_cells,2921
icn_top,timed_endpoints,42802
icn_top,wire_length_um,6.99601e+06
