name,figure,value
chipinge_va,bench_step_cycles,549
chipinge_va,cell_area_um2,296640
chipinge_va,core_area_um2,7.5602e+06
chipinge_va,die_area_um2,7.65765e+06
chipinge_va,excepted_endpoints,6452
chipinge_va,exceptions,19
chipinge_va,hold_slack_ns,0.104602
chipinge_va,max_delays_ns,78
chipinge_va,period_ns,8
chipinge_va,power_mw,143.51
chipinge_va,setup_slack_ns,0.437858
chipinge_va,synth_cells,12810
chipinge_va,timed_endpoints,33483
chipinge_va,wire_length_um,854440
va_slice,bench_step_cycles,549
va_slice,cell_area_um2,486726
va_slice,core_area_um2,1.66453e+06
va_slice,die_area_um2,1.69718e+06
va_slice,excepted_endpoints,0
va_slice,exceptions,10
va_slice,hold_slack_ns,0.055649
va_slice,period_ns,8
va_slice,power_mw,31.1595
va_slice,setup_slack_ns,-2.50985
va_slice,synth_cells,24356
va_slice,timed_endpoints,41745
va_slice,wire_length_um,1.98812e+06
