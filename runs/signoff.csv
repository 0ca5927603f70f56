name,figure,value
siena_slice,bench_fine_pass_cycles,4877
siena_slice,bench_frame_cycles,11432
siena_slice,cell_area_um2,450762
siena_slice,core_area_um2,789210
siena_slice,die_area_um2,816542
siena_slice,excepted_endpoints,6514
siena_slice,exceptions,3
siena_slice,hold_slack_ns,0.061713
siena_slice,max_delays_ns,12.504
siena_slice,period_ns,10.016
siena_slice,power_mw,20.7011
siena_slice,setup_slack_ns,0.866843
siena_slice,synth_cells,23708
siena_slice,timed_endpoints,19823
siena_slice,wire_length_um,1.19295e+06
