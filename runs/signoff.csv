name,figure,value
icn_tile,bench_permutation_rate,0.667
icn_tile,bench_workload_end_ns,2090.2
icn_tile,bench_workload_start_ns,204.2
icn_tile,cell_area_um2,7479.83
icn_tile,core_area_um2,12662.7
icn_tile,die_area_um2,13246.2
icn_tile,excepted_endpoints,0
icn_tile,exceptions,2
icn_tile,hold_slack_ns,0.004093
icn_tile,period_ns,0.943
icn_tile,power_mw,34.3005
icn_tile,setup_slack_ns,-0.030559
icn_tile,synth_cells,40938
icn_tile,timed_endpoints,44310
icn_tile,wire_length_um,408643
