name,figure,value
rmc_slice,bench_get_hit_latency_cycles,7
rmc_slice,bench_get_hits_per_cycle,1
rmc_slice,cell_area_um2,11798.8
rmc_slice,core_area_um2,45580.6
rmc_slice,die_area_um2,47495.8
rmc_slice,excepted_endpoints,3216
rmc_slice,exceptions,16
rmc_slice,hold_slack_ns,0.011392
rmc_slice,max_delays_ns,5
rmc_slice,period_ns,1.06667
rmc_slice,power_mw,98.4525
rmc_slice,setup_slack_ns,0.082068
rmc_slice,synth_cells,47192
rmc_slice,timed_endpoints,83955
rmc_slice,wire_length_um,977344
rmc_slice_eco1,bench_get_hit_latency_cycles,7
rmc_slice_eco1,bench_get_hits_per_cycle,1
rmc_slice_eco1,cell_area_um2,11417.4
rmc_slice_eco1,core_area_um2,32359.3
rmc_slice_eco1,die_area_um2,47495.8
rmc_slice_eco1,excepted_endpoints,3200
rmc_slice_eco1,exceptions,16
rmc_slice_eco1,hold_slack_ns,0.003791
rmc_slice_eco1,max_delays_ns,5
rmc_slice_eco1,period_ns,1.06667
rmc_slice_eco1,power_mw,96.6065
rmc_slice_eco1,setup_slack_ns,0.044014
rmc_slice_eco1,synth_cells,45659
rmc_slice_eco1,timed_endpoints,83396
rmc_slice_eco1,wire_length_um,944143
rmc_slice_eco2,bench_get_hit_latency_cycles,7
rmc_slice_eco2,bench_get_hits_per_cycle,1
rmc_slice_eco2,cell_area_um2,11643.9
rmc_slice_eco2,core_area_um2,45580.6
rmc_slice_eco2,die_area_um2,47495.8
rmc_slice_eco2,excepted_endpoints,3204
rmc_slice_eco2,exceptions,16
rmc_slice_eco2,hold_slack_ns,0.015576
rmc_slice_eco2,max_delays_ns,5
rmc_slice_eco2,period_ns,1.06667
rmc_slice_eco2,power_mw,97.4567
rmc_slice_eco2,setup_slack_ns,0.078654
rmc_slice_eco2,synth_cells,46506
rmc_slice_eco2,timed_endpoints,83500
rmc_slice_eco2,wire_length_um,952894
rmc_slice_g1000,bench_get_hit_latency_cycles,7
rmc_slice_g1000,bench_get_hits_per_cycle,1
rmc_slice_g1000,cell_area_um2,11798.8
rmc_slice_g1000,core_area_um2,45580.6
rmc_slice_g1000,die_area_um2,47495.8
rmc_slice_g1000,excepted_endpoints,3216
rmc_slice_g1000,exceptions,16
rmc_slice_g1000,hold_slack_ns,0.011392
rmc_slice_g1000,max_delays_ns,5
rmc_slice_g1000,period_ns,1
rmc_slice_g1000,power_mw,104.764
rmc_slice_g1000,setup_slack_ns,0.021215
rmc_slice_g1000,synth_cells,47192
rmc_slice_g1000,timed_endpoints,83955
rmc_slice_g1000,wire_length_um,977344
