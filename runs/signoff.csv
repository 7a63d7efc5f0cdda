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
zconv_2,bench_cycles_per_beat,5
zconv_2,cell_area_um2,12115.9
zconv_2,core_area_um2,51969.4
zconv_2,die_area_um2,52998.4
zconv_2,excepted_endpoints,292
zconv_2,exceptions,21
zconv_2,hold_slack_ns,0.009539
zconv_2,max_delays_ns,0.8138
zconv_2,period_ns,0.8138
zconv_2,power_mw,75.691
zconv_2,setup_slack_ns,0.027344
zconv_2,synth_cells,64851
zconv_2,timed_endpoints,83911
zconv_2,wire_length_um,369948
zconv_3,bench_cycles_per_beat,5
zconv_3,cell_area_um2,11964.7
zconv_3,core_area_um2,51969.4
zconv_3,die_area_um2,52998.4
zconv_3,excepted_endpoints,292
zconv_3,exceptions,21
zconv_3,hold_slack_ns,0.009425
zconv_3,max_delays_ns,0.7398
zconv_3,period_ns,0.7398
zconv_3,power_mw,82.4984
zconv_3,setup_slack_ns,0.011328
zconv_3,synth_cells,63147
zconv_3,timed_endpoints,83911
zconv_3,wire_length_um,388077
zconv_4,bench_cycles_per_beat,5
zconv_4,cell_area_um2,12019
zconv_4,core_area_um2,45996.8
zconv_4,die_area_um2,46962.5
zconv_4,excepted_endpoints,292
zconv_4,exceptions,21
zconv_4,hold_slack_ns,0.007749
zconv_4,max_delays_ns,0.8138
zconv_4,period_ns,0.8138
zconv_4,power_mw,75.8869
zconv_4,setup_slack_ns,0.032321
zconv_4,synth_cells,64851
zconv_4,timed_endpoints,83911
zconv_4,wire_length_um,392400
zconv_41,bench_cycles_per_beat,5
zconv_41,cell_area_um2,11936
zconv_41,core_area_um2,45996.8
zconv_41,die_area_um2,46962.5
zconv_41,excepted_endpoints,292
zconv_41,exceptions,21
zconv_41,hold_slack_ns,0.009589
zconv_41,max_delays_ns,0.8138
zconv_41,period_ns,0.8138
zconv_41,power_mw,74.4229
zconv_41,setup_slack_ns,0.022186
zconv_41,synth_cells,65175
zconv_41,timed_endpoints,83906
zconv_41,wire_length_um,385738
zconv_eco1,bench_cycles_per_beat,5
zconv_eco1,cell_area_um2,12323.2
zconv_eco1,core_area_um2,51969.4
zconv_eco1,die_area_um2,52998.4
zconv_eco1,excepted_endpoints,292
zconv_eco1,exceptions,21
zconv_eco1,hold_slack_ns,0.009306
zconv_eco1,max_delays_ns,0.8138
zconv_eco1,period_ns,0.8138
zconv_eco1,power_mw,102.693
zconv_eco1,setup_slack_ns,0.020981
zconv_eco1,synth_cells,70986
zconv_eco1,timed_endpoints,83606
zconv_eco1,wire_length_um,393548
zconv_eco2,bench_cycles_per_beat,5
zconv_eco2,cell_area_um2,12470.8
zconv_eco2,core_area_um2,51969.4
zconv_eco2,die_area_um2,52998.4
zconv_eco2,excepted_endpoints,292
zconv_eco2,exceptions,21
zconv_eco2,hold_slack_ns,0.009306
zconv_eco2,max_delays_ns,0.8138
zconv_eco2,period_ns,0.8138
zconv_eco2,power_mw,102.699
zconv_eco2,setup_slack_ns,0.019638
zconv_eco2,synth_cells,70986
zconv_eco2,timed_endpoints,83606
zconv_eco2,wire_length_um,394807
zconv_eco3,bench_cycles_per_beat,5
zconv_eco3,cell_area_um2,12470.8
zconv_eco3,core_area_um2,51969.4
zconv_eco3,die_area_um2,52998.4
zconv_eco3,excepted_endpoints,292
zconv_eco3,exceptions,21
zconv_eco3,hold_slack_ns,0.009306
zconv_eco3,max_delays_ns,0.8138
zconv_eco3,period_ns,0.8138
zconv_eco3,power_mw,102.71
zconv_eco3,setup_slack_ns,0.019509
zconv_eco3,synth_cells,70243
zconv_eco3,timed_endpoints,83626
zconv_eco3,wire_length_um,395121
