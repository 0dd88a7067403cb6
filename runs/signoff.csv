name,figure,value
smap,bench_msc_per_s,737.31
smap,bench_steady_from_ns,995.6
smap,bench_steady_to_ns,35360.1
smap,cell_area_um2,12773.9
smap,core_area_um2,30358.1
smap,die_area_um2,31131
smap,excepted_endpoints,64495
smap,exceptions,24
smap,hold_slack_ns,0.006264
smap,max_delays_ns,13.2382
smap,period_ns,0.67817
smap,power_mw,139.232
smap,setup_slack_ns,0.013555
smap,synth_cells,66654
smap,timed_endpoints,81989
smap,wire_length_um,642546
