name,figure,value
chipinge_va,bench_step_cycles,549
chipinge_va,cell_area_um2,309370
chipinge_va,core_area_um2,7.47118e+06
chipinge_va,die_area_um2,7.51061e+06
chipinge_va,excepted_endpoints,848
chipinge_va,exceptions,21
chipinge_va,hold_slack_ns,0.107808
chipinge_va,max_delays_ns,78
chipinge_va,period_ns,8
chipinge_va,power_mw,143.501
chipinge_va,setup_slack_ns,0.229022
chipinge_va,synth_cells,13013
chipinge_va,timed_endpoints,30613
chipinge_va,wire_length_um,905296
chipinge_va_eco,bench_step_cycles,549
chipinge_va_eco,cell_area_um2,309370
chipinge_va_eco,core_area_um2,7.47118e+06
chipinge_va_eco,die_area_um2,7.51061e+06
chipinge_va_eco,excepted_endpoints,848
chipinge_va_eco,exceptions,21
chipinge_va_eco,hold_slack_ns,0.107749
chipinge_va_eco,max_delays_ns,78
chipinge_va_eco,period_ns,8
chipinge_va_eco,power_mw,143.53
chipinge_va_eco,setup_slack_ns,0.114469
chipinge_va_eco,synth_cells,12976
chipinge_va_eco,timed_endpoints,30613
chipinge_va_eco,wire_length_um,906645
va_slice,bench_step_cycles,549
va_slice,cell_area_um2,498731
va_slice,core_area_um2,1.6651e+06
va_slice,die_area_um2,1.69776e+06
va_slice,excepted_endpoints,0
va_slice,exceptions,10
va_slice,hold_slack_ns,0.120683
va_slice,period_ns,8
va_slice,power_mw,31.0268
va_slice,setup_slack_ns,0.241069
va_slice,synth_cells,24398
va_slice,timed_endpoints,41773
va_slice,wire_length_um,1.88895e+06
va_slice_eco,bench_step_cycles,549
va_slice_eco,cell_area_um2,498731
va_slice_eco,core_area_um2,1.6651e+06
va_slice_eco,die_area_um2,1.69776e+06
va_slice_eco,excepted_endpoints,0
va_slice_eco,exceptions,10
va_slice_eco,hold_slack_ns,0.120683
va_slice_eco,period_ns,8
va_slice_eco,power_mw,31.0282
va_slice_eco,setup_slack_ns,0.241069
va_slice_eco,synth_cells,24531
va_slice_eco,timed_endpoints,41773
va_slice_eco,wire_length_um,1.88981e+06
