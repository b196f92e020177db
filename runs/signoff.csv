name,figure,value
cde_slice,bench_cycles,31937
cde_slice,bench_power_from_ns,14912
cde_slice,bench_power_to_ns,19766
cde_slice,bench_samples_in_per_kcycle,1500
cde_slice,bench_samples_out_per_kcycle,1200
cde_slice,cell_area_um2,13146.7
cde_slice,core_area_um2,32281.3
cde_slice,die_area_um2,33077.9
cde_slice,excepted_endpoints,688
cde_slice,exceptions,22
cde_slice,hold_slack_ns,0.00538
cde_slice,max_delays_ns,5.2667
cde_slice,period_ns,0.6667
cde_slice,power_mw,135.481
cde_slice,setup_slack_ns,0.0123
cde_slice,synth_cells,79308
cde_slice,timed_endpoints,69484
cde_slice,wire_length_um,342501
cde_slice3,bench_cycles,28836
cde_slice3,bench_power_from_ns,14912
cde_slice3,bench_power_to_ns,17632
cde_slice3,bench_samples_in_per_kcycle,2250
cde_slice3,bench_samples_out_per_kcycle,1800
cde_slice3,cell_area_um2,19740.6
cde_slice3,core_area_um2,49527.7
cde_slice3,die_area_um2,50513.9
cde_slice3,excepted_endpoints,688
cde_slice3,exceptions,22
cde_slice3,hold_slack_ns,0.005774
cde_slice3,max_delays_ns,5.2667
cde_slice3,period_ns,0.6667
cde_slice3,power_mw,202.714
cde_slice3,setup_slack_ns,0.005429
cde_slice3,synth_cells,117739
cde_slice3,timed_endpoints,101910
cde_slice3,wire_length_um,518306
cde_slice3_final,bench_cycles,28836
cde_slice3_final,bench_power_from_ns,14912
cde_slice3_final,bench_power_to_ns,17632
cde_slice3_final,bench_samples_in_per_kcycle,2250
cde_slice3_final,bench_samples_out_per_kcycle,1800
cde_slice3_final,cell_area_um2,21299.1
cde_slice3_final,core_area_um2,49527.7
cde_slice3_final,die_area_um2,50513.9
cde_slice3_final,excepted_endpoints,688
cde_slice3_final,exceptions,22
cde_slice3_final,hold_slack_ns,0.006028
cde_slice3_final,max_delays_ns,5.2667
cde_slice3_final,period_ns,0.6667
cde_slice3_final,power_mw,207.601
cde_slice3_final,setup_slack_ns,0.01194
cde_slice3_final,synth_cells,126292
cde_slice3_final,timed_endpoints,111888
cde_slice3_final,wire_length_um,567377
cde_slice3_metal,bench_cycles,28836
cde_slice3_metal,bench_power_from_ns,14912
cde_slice3_metal,bench_power_to_ns,17632
cde_slice3_metal,bench_samples_in_per_kcycle,2250
cde_slice3_metal,bench_samples_out_per_kcycle,1800
cde_slice3_metal,cell_area_um2,21279.2
cde_slice3_metal,core_area_um2,49527.7
cde_slice3_metal,die_area_um2,50513.9
cde_slice3_metal,excepted_endpoints,688
cde_slice3_metal,exceptions,22
cde_slice3_metal,hold_slack_ns,0.003516
cde_slice3_metal,max_delays_ns,5.2667
cde_slice3_metal,period_ns,0.6667
cde_slice3_metal,power_mw,207.361
cde_slice3_metal,setup_slack_ns,0.014168
cde_slice3_metal,synth_cells,126356
cde_slice3_metal,timed_endpoints,111902
cde_slice3_metal,wire_length_um,558189
cde_slice_final,bench_cycles,31937
cde_slice_final,bench_power_from_ns,14912
cde_slice_final,bench_power_to_ns,19766
cde_slice_final,bench_samples_in_per_kcycle,1500
cde_slice_final,bench_samples_out_per_kcycle,1200
cde_slice_final,cell_area_um2,14402.1
cde_slice_final,core_area_um2,32281.3
cde_slice_final,die_area_um2,33077.9
cde_slice_final,excepted_endpoints,688
cde_slice_final,exceptions,22
cde_slice_final,hold_slack_ns,0.004279
cde_slice_final,max_delays_ns,5.2667
cde_slice_final,period_ns,0.6667
cde_slice_final,power_mw,138.969
cde_slice_final,setup_slack_ns,0.009103
cde_slice_final,synth_cells,85494
cde_slice_final,timed_endpoints,76248
cde_slice_final,wire_length_um,365460
cde_slice_metal,bench_cycles,31937
cde_slice_metal,bench_power_from_ns,14912
cde_slice_metal,bench_power_to_ns,19766
cde_slice_metal,bench_samples_in_per_kcycle,1500
cde_slice_metal,bench_samples_out_per_kcycle,1200
cde_slice_metal,cell_area_um2,14402.1
cde_slice_metal,core_area_um2,32281.3
cde_slice_metal,die_area_um2,33077.9
cde_slice_metal,excepted_endpoints,688
cde_slice_metal,exceptions,22
cde_slice_metal,hold_slack_ns,0.00411
cde_slice_metal,max_delays_ns,5.2667
cde_slice_metal,period_ns,0.6667
cde_slice_metal,power_mw,138.97
cde_slice_metal,setup_slack_ns,0.009494
cde_slice_metal,synth_cells,85621
cde_slice_metal,timed_endpoints,76248
cde_slice_metal,wire_length_um,365814
