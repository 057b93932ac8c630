name,figure,value
msp,bench_block_cycles,3099
msp,bench_cycles_per_vector,8
msp,bench_decomp_cycles,3101.2
msp,bench_idle_end_ns,27591.7
msp,bench_idle_start_ns,8731.7
msp,bench_latency_cycles,22
msp,bench_mixed_vectors,1
msp,bench_rotators,1
msp,cell_area_um2,18945.5
msp,core_area_um2,60531.5
msp,decomp_budget,3101.2
msp,die_area_um2,62684.7
msp,excepted_endpoints,1128
msp,exceptions,18
msp,hold_slack_ns,0.003719
msp,max_delays_ns,0.943
msp,period_ns,0.943
msp,power_mw,94.8507
msp,setup_slack_ns,0.011125
msp,synth_cells,129404
msp,timed_endpoints,64030
msp,wire_length_um,904960
msp_eco,bench_block_cycles,3098
msp_eco,bench_cycles_per_vector,8
msp_eco,bench_decomp_cycles,3101
msp_eco,bench_idle_end_ns,27591.7
msp_eco,bench_idle_start_ns,8731.7
msp_eco,bench_latency_cycles,22
msp_eco,bench_mixed_vectors,0
msp_eco,bench_rotators,1
msp_eco,cell_area_um2,18944.8
msp_eco,core_area_um2,60531.5
msp_eco,decomp_budget,3101
msp_eco,die_area_um2,62684.7
msp_eco,eco_cells,5
msp_eco,excepted_endpoints,1128
msp_eco,exceptions,18
msp_eco,hold_slack_ns,0.003198
msp_eco,max_delays_ns,0.943
msp_eco,period_ns,0.943
msp_eco,power_mw,94.8508
msp_eco,setup_slack_ns,0.011125
msp_eco,synth_cells,129665
msp_eco,timed_endpoints,64030
msp_eco,wire_length_um,905431
