name,figure,value
zconv,bench_cycles_per_beat,5
zconv,cell_area_um2,12308.9
zconv,core_area_um2,51969.4
zconv,die_area_um2,52998.4
zconv,excepted_endpoints,284
zconv,exceptions,21
zconv,hold_slack_ns,0.009306
zconv,max_delays_ns,0.8138
zconv,period_ns,0.8138
zconv,power_mw,102.654
zconv,setup_slack_ns,0.020549
zconv,synth_cells,70336
zconv,timed_endpoints,83576
zconv,wire_length_um,391598
