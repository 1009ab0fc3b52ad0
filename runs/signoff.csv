name,figure,value
vtu,bench_eg_lookups_per_cycle,1
vtu,bench_idle_from_ns,70994.1
vtu,bench_idle_to_ns,82994.1
vtu,bench_ig_lookups_per_cycle,1
vtu,bench_latency_cycles,11
vtu,cell_area_um2,2.34483e+06
vtu,core_area_um2,6.92157e+06
vtu,die_area_um2,7.08705e+06
vtu,excepted_endpoints,592
vtu,exceptions,22
vtu,hold_slack_ns,0.062003
vtu,lookups_mps,125
vtu,max_delays_ns,8
vtu,period_ns,8
vtu,power_mw,81.4916
vtu,setup_slack_ns,0.809335
vtu,synth_cells,75935
vtu,timed_endpoints,173663
vtu,wire_length_um,1.04117e+07
