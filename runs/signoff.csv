name,figure,value
vdec,bench_b_row_mb_cycles,54.89
vdec,bench_bidir_mb_cycles,58.05
vdec,bench_bidir_vector_latency,22
vdec,bench_mb_cycles,29.66
vdec,bench_p_row_mb_cycles,30.39
vdec,bench_vector_latency,19
vdec,cell_area_um2,10587.4
vdec,clock_network_power_mw,7.36056
vdec,core_area_um2,33059.2
vdec,core_aspect,5.00532
vdec,die_area_um2,35186.2
vdec,excepted_endpoints,7890
vdec,exceptions,18
vdec,hold_slack_ns,0.011035
vdec,max_delays_ns,1.8
vdec,period_ns,40
vdec,power_mw,84.3587
vdec,register_power_mw,8.44628
vdec,setup_slack_ns,0.019061
vdec,synth_cells,58803
vdec,timed_endpoints,58375
vdec,wire_length_um,675681
vdec_eco1,bench_b_row_mb_cycles,54.89
vdec_eco1,bench_bidir_mb_cycles,58.05
vdec_eco1,bench_bidir_vector_latency,22
vdec_eco1,bench_mb_cycles,29.66
vdec_eco1,bench_p_row_mb_cycles,30.39
vdec_eco1,bench_vector_latency,19
vdec_eco1,cell_area_um2,11242.6
vdec_eco1,core_area_um2,33059.2
vdec_eco1,core_aspect,5.00532
vdec_eco1,die_area_um2,35186.2
vdec_eco1,excepted_endpoints,8245
vdec_eco1,exceptions,18
vdec_eco1,hold_slack_ns,0.01202
vdec_eco1,max_delays_ns,1.8889
vdec_eco1,period_ns,40
vdec_eco1,power_mw,89.6339
vdec_eco1,setup_slack_ns,0.037009
vdec_eco1,synth_cells,56994
vdec_eco1,timed_endpoints,59215
vdec_eco1,wire_length_um,668367
vdec_eco2,bench_b_row_mb_cycles,54.89
vdec_eco2,bench_bidir_mb_cycles,58.05
vdec_eco2,bench_bidir_vector_latency,22
vdec_eco2,bench_mb_cycles,29.66
vdec_eco2,bench_p_row_mb_cycles,30.39
vdec_eco2,bench_vector_latency,19
vdec_eco2,cell_area_um2,11242.6
vdec_eco2,core_area_um2,33059.2
vdec_eco2,core_aspect,5.00532
vdec_eco2,die_area_um2,35186.2
vdec_eco2,excepted_endpoints,8245
vdec_eco2,exceptions,18
vdec_eco2,hold_slack_ns,0.012022
vdec_eco2,max_delays_ns,1.8889
vdec_eco2,period_ns,40
vdec_eco2,power_mw,89.638
vdec_eco2,setup_slack_ns,0.036891
vdec_eco2,synth_cells,56994
vdec_eco2,timed_endpoints,59215
vdec_eco2,wire_length_um,668424
vdec_eco3,bench_b_row_mb_cycles,54.89
vdec_eco3,bench_bidir_mb_cycles,58.05
vdec_eco3,bench_bidir_vector_latency,22
vdec_eco3,bench_mb_cycles,29.66
vdec_eco3,bench_p_row_mb_cycles,30.39
vdec_eco3,bench_vector_latency,19
vdec_eco3,cell_area_um2,11267.4
vdec_eco3,core_area_um2,33059.2
vdec_eco3,core_aspect,5.00532
vdec_eco3,die_area_um2,35186.2
vdec_eco3,excepted_endpoints,8305
vdec_eco3,exceptions,18
vdec_eco3,hold_slack_ns,0.013281
vdec_eco3,max_delays_ns,1.8889
vdec_eco3,period_ns,40
vdec_eco3,power_mw,90.4058
vdec_eco3,setup_slack_ns,0.036113
vdec_eco3,synth_cells,56778
vdec_eco3,timed_endpoints,59543
vdec_eco3,wire_length_um,669252
