name,figure,value
cluster,bench_cycles,26316
cluster,bench_pixels_per_cycle,32
cluster,cell_area_um2,158383
cluster,core_area_um2,5.06501e+06
cluster,die_area_um2,5.2997e+06
cluster,excepted_endpoints,1786
cluster,exceptions,11
cluster,hold_slack_ns,0.052215
cluster,max_delays_ns,15
cluster,own_logic_power_mw,11.0478
cluster,period_ns,8.5106
cluster,power_mw,91.006
cluster,setup_slack_ns,1.15895
cluster,synth_cells,3735
cluster,timed_endpoints,8962
cluster,wire_length_um,923415
cluster_130,bench_cycles,26320
cluster_130,bench_pixels_per_cycle,32
cluster_130,cell_area_um2,158383
cluster_130,core_area_um2,5.06501e+06
cluster_130,die_area_um2,5.2997e+06
cluster_130,excepted_endpoints,1786
cluster_130,exceptions,11
cluster_130,hold_slack_ns,0.052215
cluster_130,max_delays_ns,15
cluster_130,own_logic_power_mw,11.9543
cluster_130,period_ns,7.6923
cluster_130,power_mw,95.9789
cluster_130,setup_slack_ns,0.340654
cluster_130,synth_cells,3735
cluster_130,timed_endpoints,8962
cluster_130,wire_length_um,923415
slice,bench_cycles,26316
slice,bench_pixels_per_cycle,32
slice,cell_area_um2,201380
slice,core_area_um2,935287
slice,die_area_um2,950092
slice,excepted_endpoints,3458
slice,exceptions,6
slice,hold_slack_ns,0.091887
slice,max_delays_ns,4
slice,period_ns,8.5106
slice,power_mw,9.75614
slice,setup_slack_ns,1.35321
slice,synth_cells,8034
slice,timed_endpoints,10881
slice,wire_length_um,590767
slice_130,bench_cycles,26320
slice_130,bench_pixels_per_cycle,32
slice_130,cell_area_um2,201380
slice_130,core_area_um2,935287
slice_130,die_area_um2,950092
slice_130,excepted_endpoints,3458
slice_130,exceptions,6
slice_130,hold_slack_ns,0.091887
slice_130,max_delays_ns,4
slice_130,period_ns,7.6923
slice_130,power_mw,10.7708
slice_130,setup_slack_ns,0.534908
slice_130,synth_cells,8034
slice_130,timed_endpoints,10881
slice_130,wire_length_um,590767
