name,figure,value
slc_slice,bench_cycles,15220
slc_slice,bench_hit_latency_cycles,12
slc_slice,bench_lines_per_kcycle,1000
slc_slice,bench_power_window_end_ns,13357
slc_slice,bench_power_window_start_ns,11815
slc_slice,bench_random_lines_per_kcycle,659
slc_slice,bench_write_lines_per_kcycle,1000
slc_slice,cell_area_um2,6318.36
slc_slice,core_area_um2,40412.6
slc_slice,die_area_um2,41419.9
slc_slice,excepted_endpoints,8
slc_slice,exceptions,5
slc_slice,hold_slack_ns,0.009983
slc_slice,period_ns,0.938
slc_slice,power_mw,48.7224
slc_slice,setup_slack_ns,-0.082987
slc_slice,synth_cells,34791
slc_slice,timed_endpoints,55052
slc_slice,wire_length_um,507185
slc_top,bench_cycles,14874
slc_top,bench_hit_latency_cycles,12
slc_top,bench_lines_per_kcycle,1000
slc_top,bench_power_window_end_ns,13032
slc_top,bench_power_window_start_ns,11787
slc_top,bench_random_lines_per_kcycle,659
slc_top,bench_write_lines_per_kcycle,1000
slc_top,cell_area_um2,15691.8
slc_top,core_area_um2,233331
slc_top,die_area_um2,237216
slc_top,hold_slack_ns,-0.986331
slc_top,period_ns,0.938
slc_top,power_mw,65.7295
slc_top,setup_slack_ns,-0.469533
slc_top,synth_cells,53522
slc_top,wire_length_um,2.68346e+06
