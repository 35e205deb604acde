name,figure,value
cluster,bench_cycles,26296
cluster,bench_pixels_per_cycle,32
cluster,cell_area_um2,169180
cluster,core_area_um2,5.06501e+06
cluster,die_area_um2,5.2997e+06
cluster,excepted_endpoints,1786
cluster,exceptions,11
cluster,hold_slack_ns,0.0791
cluster,max_delays_ns,8
cluster,period_ns,8.5106
cluster,power_mw,113.361
cluster,setup_slack_ns,0.885392
cluster,synth_cells,5021
cluster,timed_endpoints,8790
cluster,wire_length_um,947911
slice,bench_cycles,26296
slice,bench_pixels_per_cycle,32
slice,cell_area_um2,211955
slice,core_area_um2,935287
slice,die_area_um2,950092
slice,excepted_endpoints,3410
slice,exceptions,6
slice,hold_slack_ns,0.090759
slice,max_delays_ns,4
slice,period_ns,8.5106
slice,power_mw,14.404
slice,setup_slack_ns,0.292801
slice,synth_cells,10465
slice,timed_endpoints,10385
slice,wire_length_um,626309
