name,figure,value
cluster,bench_cycles,26316
cluster,bench_pixels_per_cycle,32
cluster,cell_area_um2,158747
cluster,core_area_um2,5.06501e+06
cluster,die_area_um2,5.2997e+06
cluster,excepted_endpoints,1836
cluster,exceptions,11
cluster,hold_slack_ns,0.026926
cluster,max_delays_ns,15
cluster,own_logic_power_mw,11.1163
cluster,period_ns,8.5106
cluster,power_mw,91.3709
cluster,setup_slack_ns,1.11939
cluster,synth_cells,3728
cluster,timed_endpoints,8950
cluster,wire_length_um,921352
cluster_130,bench_cycles,26320
cluster_130,bench_pixels_per_cycle,32
cluster_130,cell_area_um2,158747
cluster_130,core_area_um2,5.06501e+06
cluster_130,die_area_um2,5.2997e+06
cluster_130,excepted_endpoints,1836
cluster_130,exceptions,11
cluster_130,hold_slack_ns,0.026926
cluster_130,max_delays_ns,15
cluster_130,own_logic_power_mw,12.0261
cluster_130,period_ns,7.6923
cluster_130,power_mw,96.3786
cluster_130,setup_slack_ns,0.301088
cluster_130,synth_cells,3728
cluster_130,timed_endpoints,8950
cluster_130,wire_length_um,921352
slice,bench_cycles,26316
slice,bench_pixels_per_cycle,32
slice,cell_area_um2,199163
slice,core_area_um2,935287
slice,die_area_um2,950092
slice,excepted_endpoints,3410
slice,exceptions,6
slice,hold_slack_ns,0.082098
slice,max_delays_ns,4
slice,period_ns,8.5106
slice,power_mw,9.83039
slice,setup_slack_ns,1.30783
slice,synth_cells,7842
slice,timed_endpoints,10733
slice,wire_length_um,576475
slice_130,bench_cycles,26320
slice_130,bench_pixels_per_cycle,32
slice_130,cell_area_um2,199163
slice_130,core_area_um2,935287
slice_130,die_area_um2,950092
slice_130,excepted_endpoints,3410
slice_130,exceptions,6
slice_130,hold_slack_ns,0.082098
slice_130,max_delays_ns,4
slice_130,period_ns,7.6923
slice_130,power_mw,10.853
slice_130,setup_slack_ns,0.489527
slice_130,synth_cells,7842
slice_130,timed_endpoints,10733
slice_130,wire_length_um,576475
