name,figure,value
vtu,bench_eg_lookups_per_cycle,1
vtu,bench_ig_lookups_per_cycle,1
vtu,bench_latency_cycles,11
vtu,cell_area_um2,2.38061e+06
vtu,core_area_um2,6.92157e+06
vtu,die_area_um2,7.08705e+06
vtu,excepted_endpoints,406
vtu,exceptions,21
vtu,hold_slack_ns,0.067061
vtu,lookups_mps,125
vtu,max_delays_ns,8
vtu,period_ns,8
vtu,power_mw,82.5918
vtu,setup_slack_ns,0.489991
vtu,synth_cells,75935
vtu,timed_endpoints,99423
vtu,wire_length_um,1.03174e+07
