name,figure,value
msp,bench_block_cycles,3099
msp,bench_cycles_per_vector,8
msp,bench_decomp_cycles,3101.2
msp,bench_idle_end_ns,27591.7
msp,bench_idle_start_ns,8731.7
msp,bench_latency_cycles,22
msp,bench_mixed_vectors,1
msp,bench_rotators,1
msp,cell_area_um2,19067.2
msp,core_area_um2,60531.5
msp,decomp_budget,3101.2
msp,die_area_um2,62684.7
msp,excepted_endpoints,1128
msp,exceptions,18
msp,hold_slack_ns,0.002595
msp,max_delays_ns,0.943
msp,period_ns,0.943
msp,power_mw,95.0872
msp,setup_slack_ns,-0.02703
msp,synth_cells,128397
msp,timed_endpoints,64030
msp,wire_length_um,906807
