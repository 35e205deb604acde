name,figure,value
cluster,bench_cycles,26316
cluster,bench_pixels_per_cycle,32
cluster,cell_area_um2,160153
cluster,core_area_um2,5.06501e+06
cluster,die_area_um2,5.2997e+06
cluster,excepted_endpoints,1904
cluster,exceptions,11
cluster,hold_slack_ns,0.064154
cluster,max_delays_ns,15
cluster,own_logic_power_mw,11.1117
cluster,period_ns,8.5106
cluster,power_mw,90.164
cluster,setup_slack_ns,1.25166
cluster,synth_cells,3776
cluster,timed_endpoints,8950
cluster,wire_length_um,925635
cluster_130,bench_cycles,26320
cluster_130,bench_pixels_per_cycle,32
cluster_130,cell_area_um2,160153
cluster_130,core_area_um2,5.06501e+06
cluster_130,die_area_um2,5.2997e+06
cluster_130,excepted_endpoints,1904
cluster_130,exceptions,11
cluster_130,hold_slack_ns,0.064154
cluster_130,max_delays_ns,15
cluster_130,own_logic_power_mw,12.0619
cluster_130,period_ns,7.6923
cluster_130,power_mw,95.195
cluster_130,setup_slack_ns,0.433361
cluster_130,synth_cells,3776
cluster_130,timed_endpoints,8950
cluster_130,wire_length_um,925641
slice,bench_cycles,26316
slice,bench_pixels_per_cycle,32
slice,cell_area_um2,195534
slice,core_area_um2,935287
slice,die_area_um2,950092
slice,excepted_endpoints,3410
slice,exceptions,6
slice,hold_slack_ns,0.051162
slice,max_delays_ns,4
slice,period_ns,8.5106
slice,power_mw,9.52972
slice,setup_slack_ns,0.774231
slice,synth_cells,7814
slice,timed_endpoints,10725
slice,wire_length_um,568338
slice_130,bench_cycles,26320
slice_130,bench_pixels_per_cycle,32
slice_130,cell_area_um2,195534
slice_130,core_area_um2,935287
slice_130,die_area_um2,950092
slice_130,excepted_endpoints,3410
slice_130,exceptions,6
slice_130,hold_slack_ns,0.051162
slice_130,max_delays_ns,4
slice_130,period_ns,7.6923
slice_130,power_mw,10.548
slice_130,setup_slack_ns,-0.044069
slice_130,synth_cells,7814
slice_130,timed_endpoints,10725
slice_130,wire_length_um,568338
