name,figure,value
cde_slice,bench_cycles,28836
cde_slice,bench_power_from_ns,14912
cde_slice,bench_power_to_ns,17632
cde_slice,bench_samples_in_per_kcycle,2250
cde_slice,bench_samples_out_per_kcycle,1800
cde_slice,cell_area_um2,19890.8
cde_slice,core_area_um2,49380.7
cde_slice,die_area_um2,50365.2
cde_slice,excepted_endpoints,684
cde_slice,exceptions,22
cde_slice,hold_slack_ns,0.008355
cde_slice,max_delays_ns,5.2667
cde_slice,period_ns,0.6667
cde_slice,power_mw,204.415
cde_slice,setup_slack_ns,0.007246
cde_slice,synth_cells,117022
cde_slice,timed_endpoints,101912
cde_slice,wire_length_um,515629
