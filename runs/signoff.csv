name,figure,value
icefall_sync,bench_fifo_overflows,0
icefall_sync,bench_track_cycles_per_kgroup,1000
icefall_sync,cell_area_um2,20239.8
icefall_sync,core_area_um2,39628.9
icefall_sync,die_area_um2,41403
icefall_sync,excepted_endpoints,1380
icefall_sync,exceptions,26
icefall_sync,hold_slack_ns,0.002223
icefall_sync,max_delays_ns,1
icefall_sync,period_ns,1
icefall_sync,power_mw,91.3963
icefall_sync,setup_slack_ns,0.033489
icefall_sync,synth_cells,122098
icefall_sync,timed_endpoints,141269
icefall_sync,wire_length_um,656618
