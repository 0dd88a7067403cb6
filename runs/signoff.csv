name,figure,value
smap,bench_msc_per_s,796.11
smap,bench_steady_from_ns,972.5
smap,bench_steady_to_ns,32806.5
smap,cell_area_um2,13346.3
smap,core_area_um2,26706.5
smap,die_area_um2,28740
smap,excepted_endpoints,68259
smap,exceptions,20
smap,hold_slack_ns,0.006492
smap,max_delays_ns,13.186
smap,period_ns,0.626
smap,power_mw,149.378
smap,setup_slack_ns,0.019463
smap,synth_cells,70668
smap,timed_endpoints,87709
smap,wire_length_um,626401
