name,figure,value
chipinge_va,bench_step_cycles,549
chipinge_va,cell_area_um2,299171
chipinge_va,core_area_um2,7.46648e+06
chipinge_va,die_area_um2,7.50589e+06
chipinge_va,excepted_endpoints,848
chipinge_va,exceptions,21
chipinge_va,hold_slack_ns,0.100171
chipinge_va,max_delays_ns,78
chipinge_va,period_ns,8
chipinge_va,power_mw,141.715
chipinge_va,setup_slack_ns,0.147849
chipinge_va,synth_cells,12827
chipinge_va,timed_endpoints,30613
chipinge_va,wire_length_um,913169
va_slice,bench_step_cycles,549
va_slice,cell_area_um2,485125
va_slice,core_area_um2,1.66453e+06
va_slice,die_area_um2,1.69718e+06
va_slice,excepted_endpoints,0
va_slice,exceptions,10
va_slice,hold_slack_ns,0.10101
va_slice,period_ns,8
va_slice,power_mw,30.7392
va_slice,setup_slack_ns,0.194095
va_slice,synth_cells,24356
va_slice,timed_endpoints,41825
va_slice,wire_length_um,1.94858e+06
