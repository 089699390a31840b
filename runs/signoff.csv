name,figure,value
ldpc_pool,bench_codeword_interval_cycles,10670
ldpc_pool,bench_decoder_busy_pct,98.8
ldpc_pool,bench_decoders,2
ldpc_pool,bench_iteration_cycles,2816
ldpc_pool,cell_area_um2,22248.2
ldpc_pool,core_area_um2,106540
ldpc_pool,decoder_cycles_per_codeword,21340
ldpc_pool,die_area_um2,109418
ldpc_pool,excepted_endpoints,570
ldpc_pool,exceptions,9
ldpc_pool,hold_slack_ns,0.003097
ldpc_pool,max_delays_ns,10.7092
ldpc_pool,period_ns,0.7092
ldpc_pool,power_mw,247.158
ldpc_pool,setup_slack_ns,0.023586
ldpc_pool,synth_cells,105500
ldpc_pool,timed_endpoints,169709
ldpc_pool,wire_length_um,2.80984e+06
