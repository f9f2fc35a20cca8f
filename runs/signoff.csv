name,figure,value
fmc_enc,bench_block_latency_cycles,11
fmc_enc,bench_busy_end_ns,335216
fmc_enc,bench_busy_start_ns,221.736
fmc_enc,bench_cycles_per_block,8
fmc_enc,bench_idle_end_ns,337946
fmc_enc,bench_idle_start_ns,335445
fmc_enc,cell_area_um2,949610
fmc_enc,core_area_um2,3.07796e+06
fmc_enc,die_area_um2,3.18786e+06
fmc_enc,excepted_endpoints,1489
fmc_enc,exceptions,12
fmc_enc,hold_slack_ns,0.082829
fmc_enc,max_delays_ns,8.55
fmc_enc,period_ns,7.27
fmc_enc,power_mw,56.2693
fmc_enc,setup_slack_ns,0.014664
fmc_enc,synth_cells,40937
fmc_enc,timed_endpoints,44352
fmc_enc,wire_length_um,3.55162e+06
fmc_enc_b0,bench_block_latency_cycles,11
fmc_enc_b0,bench_busy_end_ns,335216
fmc_enc_b0,bench_busy_start_ns,221.736
fmc_enc_b0,bench_cycles_per_block,8
fmc_enc_b0,bench_idle_end_ns,337946
fmc_enc_b0,bench_idle_start_ns,335445
fmc_enc_b0,cell_area_um2,953010
fmc_enc_b0,core_area_um2,3.07796e+06
fmc_enc_b0,die_area_um2,3.18786e+06
fmc_enc_b0,eco_cells,278
fmc_enc_b0,excepted_endpoints,1489
fmc_enc_b0,exceptions,12
fmc_enc_b0,hold_slack_ns,0.082829
fmc_enc_b0,max_delays_ns,8.55
fmc_enc_b0,period_ns,7.27
fmc_enc_b0,power_mw,56.3708
fmc_enc_b0,setup_slack_ns,0.037145
fmc_enc_b0,synth_cells,41135
fmc_enc_b0,timed_endpoints,44400
fmc_enc_b0,wire_length_um,3.57661e+06
