name,figure,value
polar_tx,bench_cycles,18393
polar_tx,bench_input_samples_per_9_cycles,2
polar_tx,bench_pa_codes_per_cycle,2
polar_tx,cell_area_um2,2891.35
polar_tx,core_area_um2,11328.1
polar_tx,die_area_um2,13692.6
polar_tx,excepted_endpoints,252
polar_tx,exceptions,19
polar_tx,hold_slack_ns,0.013772
polar_tx,max_delays_ns,11.8084
polar_tx,period_ns,0.9042
polar_tx,power_mw,27.8485
polar_tx,setup_slack_ns,0.137069
polar_tx,synth_cells,17259
polar_tx,timed_endpoints,8146
polar_tx,wire_length_um,126984
polar_tx_compact,bench_cycles,18417
polar_tx_compact,bench_input_samples_per_9_cycles,2
polar_tx_compact,bench_pa_codes_per_cycle,2
polar_tx_compact,cell_area_um2,2976.87
polar_tx_compact,core_area_um2,10743.2
polar_tx_compact,die_area_um2,11500.6
polar_tx_compact,excepted_endpoints,284
polar_tx_compact,exceptions,19
polar_tx_compact,hold_slack_ns,0.014025
polar_tx_compact,max_delays_ns,11.8084
polar_tx_compact,period_ns,0.9042
polar_tx_compact,power_mw,27.8619
polar_tx_compact,setup_slack_ns,0.14053
polar_tx_compact,synth_cells,17458
polar_tx_compact,timed_endpoints,8346
polar_tx_compact,wire_length_um,117461
polar_tx_eco,bench_cycles,18417
polar_tx_eco,bench_input_samples_per_9_cycles,2
polar_tx_eco,bench_pa_codes_per_cycle,2
polar_tx_eco,cell_area_um2,2945.13
polar_tx_eco,core_area_um2,11328.1
polar_tx_eco,die_area_um2,13692.6
polar_tx_eco,excepted_endpoints,284
polar_tx_eco,exceptions,19
polar_tx_eco,hold_slack_ns,0.013698
polar_tx_eco,max_delays_ns,11.8084
polar_tx_eco,period_ns,0.9042
polar_tx_eco,power_mw,27.8905
polar_tx_eco,setup_slack_ns,0.137019
polar_tx_eco,synth_cells,17692
polar_tx_eco,timed_endpoints,8338
polar_tx_eco,wire_length_um,134447
polar_tx_low_power,bench_cycles,18417
polar_tx_low_power,bench_input_samples_per_9_cycles,2
polar_tx_low_power,bench_pa_codes_per_cycle,2
polar_tx_low_power,cell_area_um2,3089.04
polar_tx_low_power,core_area_um2,10743.2
polar_tx_low_power,die_area_um2,11500.6
polar_tx_low_power,excepted_endpoints,284
polar_tx_low_power,exceptions,19
polar_tx_low_power,hold_slack_ns,0.014327
polar_tx_low_power,max_delays_ns,11.8084
polar_tx_low_power,period_ns,0.9042
polar_tx_low_power,power_mw,22.428
polar_tx_low_power,setup_slack_ns,0.114199
polar_tx_low_power,synth_cells,17984
polar_tx_low_power,timed_endpoints,8902
polar_tx_low_power,wire_length_um,122505
polar_tx_metal,bench_cycles,18417
polar_tx_metal,bench_input_samples_per_9_cycles,2
polar_tx_metal,bench_pa_codes_per_cycle,2
polar_tx_metal,cell_area_um2,3026.62
polar_tx_metal,core_area_um2,11328.1
polar_tx_metal,die_area_um2,13692.6
polar_tx_metal,excepted_endpoints,284
polar_tx_metal,exceptions,19
polar_tx_metal,hold_slack_ns,0.010177
polar_tx_metal,max_delays_ns,11.8084
polar_tx_metal,period_ns,0.9042
polar_tx_metal,power_mw,27.9302
polar_tx_metal,setup_slack_ns,0.04962
polar_tx_metal,synth_cells,17863
polar_tx_metal,timed_endpoints,8350
polar_tx_metal,wire_length_um,136006
polar_tx_small,bench_cycles,18417
polar_tx_small,bench_input_samples_per_9_cycles,2
polar_tx_small,bench_pa_codes_per_cycle,2
polar_tx_small,cell_area_um2,3051.4
polar_tx_small,core_area_um2,8901.96
polar_tx_small,die_area_um2,9580.81
polar_tx_small,excepted_endpoints,284
polar_tx_small,exceptions,19
polar_tx_small,hold_slack_ns,0.012349
polar_tx_small,max_delays_ns,11.8084
polar_tx_small,period_ns,0.9042
polar_tx_small,power_mw,22.39
polar_tx_small,setup_slack_ns,0.133509
polar_tx_small,synth_cells,17933
polar_tx_small,timed_endpoints,8882
polar_tx_small,wire_length_um,127800
polar_tx_small_rows,bench_cycles,18417
polar_tx_small_rows,bench_input_samples_per_9_cycles,2
polar_tx_small_rows,bench_pa_codes_per_cycle,2
polar_tx_small_rows,cell_area_um2,3072.14
polar_tx_small_rows,core_area_um2,8901.96
polar_tx_small_rows,die_area_um2,9580.81
polar_tx_small_rows,excepted_endpoints,284
polar_tx_small_rows,exceptions,19
polar_tx_small_rows,hold_slack_ns,0.013161
polar_tx_small_rows,max_delays_ns,11.8084
polar_tx_small_rows,period_ns,0.9042
polar_tx_small_rows,power_mw,22.4389
polar_tx_small_rows,setup_slack_ns,0.139496
polar_tx_small_rows,synth_cells,17918
polar_tx_small_rows,timed_endpoints,8886
polar_tx_small_rows,wire_length_um,130020
polar_tx_spare,bench_cycles,18417
polar_tx_spare,bench_input_samples_per_9_cycles,2
polar_tx_spare,bench_pa_codes_per_cycle,2
polar_tx_spare,cell_area_um2,3026.62
polar_tx_spare,core_area_um2,11328.1
polar_tx_spare,die_area_um2,13692.6
polar_tx_spare,excepted_endpoints,284
polar_tx_spare,exceptions,19
polar_tx_spare,hold_slack_ns,0.013563
polar_tx_spare,max_delays_ns,11.8084
polar_tx_spare,period_ns,0.9042
polar_tx_spare,power_mw,27.9294
polar_tx_spare,setup_slack_ns,0.137011
polar_tx_spare,synth_cells,17692
polar_tx_spare,timed_endpoints,8338
polar_tx_spare,wire_length_um,135659
