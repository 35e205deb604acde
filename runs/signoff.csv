name,figure,value
cluster,bench_cycles,26316
cluster,bench_pixels_per_cycle,32
cluster,cell_area_um2,163145
cluster,core_area_um2,5.06501e+06
cluster,die_area_um2,5.2997e+06
cluster,excepted_endpoints,1752
cluster,exceptions,11
cluster,hold_slack_ns,0.078113
cluster,max_delays_ns,8
cluster,own_logic_power_mw,11.8005
cluster,period_ns,8.5106
cluster,power_mw,95.747
cluster,setup_slack_ns,0.375092
cluster,synth_cells,3701
cluster,timed_endpoints,8952
cluster,wire_length_um,935651
slice,bench_cycles,26316
slice,bench_pixels_per_cycle,32
slice,cell_area_um2,203224
slice,core_area_um2,935287
slice,die_area_um2,950092
slice,excepted_endpoints,3410
slice,exceptions,6
slice,hold_slack_ns,0.066853
slice,max_delays_ns,4
slice,period_ns,8.5106
slice,power_mw,10.7525
slice,setup_slack_ns,0.763614
slice,synth_cells,7689
slice,timed_endpoints,10795
slice,wire_length_um,576970
