name,figure,value
smap,bench_msc_per_s,796.11
smap,bench_steady_from_ns,972.5
smap,bench_steady_to_ns,32806.5
smap,cell_area_um2,13325.5
smap,core_area_um2,26706.5
smap,die_area_um2,28740
smap,excepted_endpoints,67371
smap,exceptions,20
smap,hold_slack_ns,0.006437
smap,max_delays_ns,13.186
smap,period_ns,0.626
smap,power_mw,149.476
smap,setup_slack_ns,0.012024
smap,synth_cells,70668
smap,timed_endpoints,86782
smap,wire_length_um,643119
