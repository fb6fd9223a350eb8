name,figure,value
azov_decon,bench_full_load_end_ns,525297
azov_decon,bench_full_load_start_ns,429290
azov_decon,bench_idle_end_ns,224998
azov_decon,bench_idle_start_ns,204988
azov_decon,bench_latency_cycles,2234
azov_decon,bench_one_group_end_ns,364376
azov_decon,bench_one_group_start_ns,220364
azov_decon,bench_tile_cycles,2048
azov_decon,cell_area_um2,1.48946e+06
azov_decon,core_area_um2,3.92164e+06
azov_decon,die_area_um2,4.06938e+06
azov_decon,excepted_endpoints,442
azov_decon,exceptions,10
azov_decon,hold_slack_ns,0.051897
azov_decon,max_delays_ns,8.333
azov_decon,period_ns,8.333
azov_decon,power_mw,76.0286
azov_decon,setup_slack_ns,0.226095
azov_decon,synth_cells,61095
azov_decon,timed_endpoints,50198
azov_decon,wire_length_um,4.26745e+06
azov_decon_eco1,bench_full_load_end_ns,525297
azov_decon_eco1,bench_full_load_start_ns,429290
azov_decon_eco1,bench_idle_end_ns,224998
azov_decon_eco1,bench_idle_start_ns,204988
azov_decon_eco1,bench_latency_cycles,2234
azov_decon_eco1,bench_one_group_end_ns,364376
azov_decon_eco1,bench_one_group_start_ns,220364
azov_decon_eco1,bench_tile_cycles,2048
azov_decon_eco1,cell_area_um2,1.48946e+06
azov_decon_eco1,core_area_um2,3.92164e+06
azov_decon_eco1,die_area_um2,4.06938e+06
azov_decon_eco1,excepted_endpoints,442
azov_decon_eco1,exceptions,10
azov_decon_eco1,hold_slack_ns,0.051897
azov_decon_eco1,max_delays_ns,8.333
azov_decon_eco1,period_ns,8.333
azov_decon_eco1,power_mw,76.0299
azov_decon_eco1,setup_slack_ns,0.226095
azov_decon_eco1,synth_cells,61110
azov_decon_eco1,timed_endpoints,50198
azov_decon_eco1,wire_length_um,4.26955e+06
