name,figure,value
chipinge_va,bench_step_cycles,549
chipinge_va,cell_area_um2,300976
chipinge_va,core_area_um2,7.46648e+06
chipinge_va,die_area_um2,7.50589e+06
chipinge_va,excepted_endpoints,848
chipinge_va,exceptions,21
chipinge_va,hold_slack_ns,0.10717
chipinge_va,max_delays_ns,78
chipinge_va,period_ns,8
chipinge_va,power_mw,141.247
chipinge_va,setup_slack_ns,0
chipinge_va,synth_cells,12827
chipinge_va,timed_endpoints,30613
chipinge_va,wire_length_um,934674
va_slice,bench_step_cycles,549
va_slice,cell_area_um2,493114
va_slice,core_area_um2,1.66453e+06
va_slice,die_area_um2,1.69718e+06
va_slice,excepted_endpoints,0
va_slice,exceptions,10
va_slice,hold_slack_ns,0.112644
va_slice,period_ns,8
va_slice,power_mw,30.589
va_slice,setup_slack_ns,0.387266
va_slice,synth_cells,24356
va_slice,timed_endpoints,41773
va_slice,wire_length_um,1.94292e+06
