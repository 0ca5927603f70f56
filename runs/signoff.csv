name,figure,value
siena_acq-tall,bench_fine_pass_cycles,4877
siena_acq-tall,bench_frame_cycles,11432
siena_acq-tall,cell_area_um2,531616
siena_acq-tall,core_area_um2,7.67834e+06
siena_acq-tall,die_area_um2,7.77997e+06
siena_acq-tall,excepted_endpoints,7486
siena_acq-tall,exceptions,3
siena_acq-tall,hold_slack_ns,0.032965
siena_acq-tall,max_delays_ns,25.008
siena_acq-tall,period_ns,10.016
siena_acq-tall,power_mw,165.695
siena_acq-tall,setup_slack_ns,0.033769
siena_acq-tall,synth_cells,18739
siena_acq-tall,timed_endpoints,26013
siena_acq-tall,wire_length_um,4.79506e+06
siena_acq-tall_e,bench_fine_pass_cycles,4877
siena_acq-tall_e,bench_frame_cycles,11432
siena_acq-tall_e,cell_area_um2,511176
siena_acq-tall_e,core_area_um2,7.67834e+06
siena_acq-tall_e,die_area_um2,7.77997e+06
siena_acq-tall_e,excepted_endpoints,7442
siena_acq-tall_e,exceptions,3
siena_acq-tall_e,hold_slack_ns,-0.027472
siena_acq-tall_e,max_delays_ns,25.008
siena_acq-tall_e,period_ns,10.016
siena_acq-tall_e,power_mw,165.228
siena_acq-tall_e,setup_slack_ns,-3.94067
siena_acq-tall_e,synth_cells,18739
siena_acq-tall_e,timed_endpoints,25991
siena_acq-tall_e,wire_length_um,4.85507e+06
siena_slice,bench_fine_pass_cycles,4877
siena_slice,bench_frame_cycles,11432
siena_slice,cell_area_um2,450766
siena_slice,core_area_um2,789210
siena_slice,die_area_um2,816542
siena_slice,excepted_endpoints,6518
siena_slice,exceptions,3
siena_slice,hold_slack_ns,0.031392
siena_slice,max_delays_ns,12.504
siena_slice,period_ns,10.016
siena_slice,power_mw,20.6684
siena_slice,setup_slack_ns,1.37627
siena_slice,synth_cells,23708
siena_slice,timed_endpoints,19825
siena_slice,wire_length_um,1.19155e+06
