name,figure,value
smap,bench_msc_per_s,737.31
smap,bench_steady_from_ns,995.6
smap,bench_steady_to_ns,35360.1
smap,cell_area_um2,12833.3
smap,core_area_um2,26706.5
smap,die_area_um2,28740
smap,excepted_endpoints,64535
smap,exceptions,20
smap,hold_slack_ns,0.005649
smap,max_delays_ns,13.2382
smap,period_ns,0.67817
smap,power_mw,139.195
smap,setup_slack_ns,0.015631
smap,synth_cells,66527
smap,timed_endpoints,82033
smap,wire_length_um,620232
