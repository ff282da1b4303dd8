name,figure,value
icefall_sync,bench_fifo_overflows,0
icefall_sync,bench_track_cycles_per_kgroup,1000
icefall_sync,cell_area_um2,20169.2
icefall_sync,core_area_um2,39628.9
icefall_sync,die_area_um2,41403
icefall_sync,excepted_endpoints,1476
icefall_sync,exceptions,26
icefall_sync,hold_slack_ns,0.005018
icefall_sync,max_delays_ns,1
icefall_sync,period_ns,1
icefall_sync,power_mw,90.7972
icefall_sync,setup_slack_ns,0.018641
icefall_sync,synth_cells,122717
icefall_sync,timed_endpoints,141391
icefall_sync,wire_length_um,651715
icefall_sync_eco1,bench_fifo_overflows,0
icefall_sync_eco1,bench_track_cycles_per_kgroup,1000
icefall_sync_eco1,cell_area_um2,20257.2
icefall_sync_eco1,core_area_um2,39628.9
icefall_sync_eco1,die_area_um2,41403
icefall_sync_eco1,excepted_endpoints,1476
icefall_sync_eco1,exceptions,26
icefall_sync_eco1,hold_slack_ns,0.002318
icefall_sync_eco1,max_delays_ns,1
icefall_sync_eco1,period_ns,1
icefall_sync_eco1,power_mw,91.0367
icefall_sync_eco1,setup_slack_ns,0.02147
icefall_sync_eco1,synth_cells,122602
icefall_sync_eco1,timed_endpoints,141381
icefall_sync_eco1,wire_length_um,656579
