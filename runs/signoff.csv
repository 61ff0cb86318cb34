name,figure,value
ldpc_decoder,bench_mean_iterations,3.208
ldpc_decoder,bench_sector_cycles,562.6
ldpc_decoder,bench_workload_end_ns,341194
ldpc_decoder,bench_workload_start_ns,59894
ldpc_decoder,cell_area_um2,648369
ldpc_decoder,core_area_um2,4.87524e+06
ldpc_decoder,die_area_um2,4.93223e+06
ldpc_decoder,excepted_endpoints,1590
ldpc_decoder,exceptions,14
ldpc_decoder,hold_slack_ns,0.069887
ldpc_decoder,max_delays_ns,12.5
ldpc_decoder,period_ns,12.5
ldpc_decoder,power_mw,120.827
ldpc_decoder,setup_slack_ns,0.608378
ldpc_decoder,synth_cells,31554
ldpc_decoder,timed_endpoints,30179
ldpc_decoder,wire_length_um,4.40356e+06
