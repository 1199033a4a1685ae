name,figure,value
ldpc_cluster,bench_cycles_per_codeword_1_iteration,1911.2
ldpc_cluster,bench_cycles_per_codeword_2_iterations,3642.1
ldpc_cluster,bench_decodes_per_us,0.3302
ldpc_cluster,bench_iteration_cycles,13892
ldpc_cluster,bench_stall_cycles,720
ldpc_cluster,cell_area_um2,2968.34
ldpc_cluster,core_area_um2,421902
ldpc_cluster,die_area_um2,423345
ldpc_cluster,excepted_endpoints,292
ldpc_cluster,exceptions,14
ldpc_cluster,hold_slack_ns,0.016027
ldpc_cluster,max_delays_ns,1
ldpc_cluster,period_ns,1
ldpc_cluster,power_mw,933.708
ldpc_cluster,setup_slack_ns,0.00491
ldpc_cluster,synth_cells,10108
ldpc_cluster,timed_endpoints,13088
ldpc_cluster,wire_length_um,347256
ldpc_engine,bench_decodes_per_us,0.033
ldpc_engine,bench_iteration_cycles,13863
ldpc_engine,bench_stall_cycles,375
ldpc_engine,bench_unload_cycles,249
ldpc_engine,cell_area_um2,10296.9
ldpc_engine,core_area_um2,34774.8
ldpc_engine,die_area_um2,35187.4
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,2
ldpc_engine,hold_slack_ns,0.00589
ldpc_engine,period_ns,1
ldpc_engine,power_mw,115.601
ldpc_engine,setup_slack_ns,0.004126
ldpc_engine,synth_cells,58328
ldpc_engine,timed_endpoints,43378
ldpc_engine,wire_length_um,590056
