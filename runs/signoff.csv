name,figure,value
acs_channel,bench_block_cycles,8192
acs_channel,cell_area_um2,4373.75
acs_channel,core_area_um2,10916.7
acs_channel,die_area_um2,11376.8
acs_channel,excepted_endpoints,194
acs_channel,exceptions,23
acs_channel,hold_slack_ns,0.009853
acs_channel,max_delays_ns,0.8
acs_channel,period_ns,0.88889
acs_channel,power_mw,28.8955
acs_channel,setup_slack_ns,0.020316
acs_channel,synth_cells,24804
acs_channel,timed_endpoints,25347
acs_channel,wire_length_um,129014
acs_channel_1250,bench_block_cycles,8192
acs_channel_1250,cell_area_um2,4414.46
acs_channel_1250,core_area_um2,10916.7
acs_channel_1250,die_area_um2,11376.8
acs_channel_1250,excepted_endpoints,194
acs_channel_1250,exceptions,23
acs_channel_1250,hold_slack_ns,0.009547
acs_channel_1250,max_delays_ns,0.8
acs_channel_1250,period_ns,0.8
acs_channel_1250,power_mw,31.4055
acs_channel_1250,setup_slack_ns,0.015556
acs_channel_1250,synth_cells,24804
acs_channel_1250,timed_endpoints,25347
acs_channel_1250,wire_length_um,131414
acs_channel_1250_eco5,bench_block_cycles,8192
acs_channel_1250_eco5,cell_area_um2,4414.46
acs_channel_1250_eco5,core_area_um2,10916.7
acs_channel_1250_eco5,die_area_um2,11376.8
acs_channel_1250_eco5,excepted_endpoints,194
acs_channel_1250_eco5,exceptions,23
acs_channel_1250_eco5,hold_slack_ns,0.009547
acs_channel_1250_eco5,max_delays_ns,0.8
acs_channel_1250_eco5,period_ns,0.8
acs_channel_1250_eco5,power_mw,31.4082
acs_channel_1250_eco5,setup_slack_ns,0.015556
acs_channel_1250_eco5,synth_cells,24990
acs_channel_1250_eco5,timed_endpoints,25345
acs_channel_1250_eco5,wire_length_um,131417
acs_channel_eco2,bench_block_cycles,8192
acs_channel_eco2,cell_area_um2,4414.3
acs_channel_eco2,core_area_um2,10916.7
acs_channel_eco2,die_area_um2,11376.8
acs_channel_eco2,excepted_endpoints,194
acs_channel_eco2,exceptions,23
acs_channel_eco2,hold_slack_ns,0.006501
acs_channel_eco2,max_delays_ns,0.8
acs_channel_eco2,period_ns,0.88889
acs_channel_eco2,power_mw,28.9299
acs_channel_eco2,setup_slack_ns,0.019995
acs_channel_eco2,synth_cells,24804
acs_channel_eco2,timed_endpoints,25347
acs_channel_eco2,wire_length_um,129211
acs_channel_eco4,bench_block_cycles,8192
acs_channel_eco4,cell_area_um2,4415.82
acs_channel_eco4,core_area_um2,10916.7
acs_channel_eco4,die_area_um2,11376.8
acs_channel_eco4,excepted_endpoints,194
acs_channel_eco4,exceptions,23
acs_channel_eco4,hold_slack_ns,0.006502
acs_channel_eco4,max_delays_ns,0.8
acs_channel_eco4,period_ns,0.88889
acs_channel_eco4,power_mw,16.9153
acs_channel_eco4,setup_slack_ns,0.020058
acs_channel_eco4,synth_cells,24851
acs_channel_eco4,timed_endpoints,25355
acs_channel_eco4,wire_length_um,129362
acs_channel_eco5,bench_block_cycles,8192
acs_channel_eco5,cell_area_um2,4415.82
acs_channel_eco5,core_area_um2,10916.7
acs_channel_eco5,die_area_um2,11376.8
acs_channel_eco5,excepted_endpoints,194
acs_channel_eco5,exceptions,23
acs_channel_eco5,hold_slack_ns,0.006502
acs_channel_eco5,max_delays_ns,0.8
acs_channel_eco5,period_ns,0.88889
acs_channel_eco5,power_mw,16.9174
acs_channel_eco5,setup_slack_ns,0.020058
acs_channel_eco5,synth_cells,24969
acs_channel_eco5,timed_endpoints,25353
acs_channel_eco5,wire_length_um,129373
breezeway_acs,bench_block_cycles,8192
breezeway_acs,cell_area_um2,2499.96
breezeway_acs,core_area_um2,95996.2
breezeway_acs,die_area_um2,97804.1
breezeway_acs,excepted_endpoints,362
breezeway_acs,exceptions,38
breezeway_acs,hold_slack_ns,0.008565
breezeway_acs,max_delays_ns,0.8
breezeway_acs,period_ns,0.88889
breezeway_acs,power_mw,246.724
breezeway_acs,setup_slack_ns,0.032978
breezeway_acs,synth_cells,9860
breezeway_acs,timed_endpoints,10548
breezeway_acs,wire_length_um,309219
breezeway_acs_1250,bench_block_cycles,8192
breezeway_acs_1250,cell_area_um2,2486.94
breezeway_acs_1250,core_area_um2,95996.2
breezeway_acs_1250,die_area_um2,97804.1
breezeway_acs_1250,excepted_endpoints,362
breezeway_acs_1250,exceptions,38
breezeway_acs_1250,hold_slack_ns,0.008552
breezeway_acs_1250,max_delays_ns,0.8
breezeway_acs_1250,period_ns,0.8
breezeway_acs_1250,power_mw,173.451
breezeway_acs_1250,setup_slack_ns,0.029355
breezeway_acs_1250,synth_cells,9996
breezeway_acs_1250,timed_endpoints,10612
breezeway_acs_1250,wire_length_um,318018
breezeway_acs_1250_eco5,bench_block_cycles,8192
breezeway_acs_1250_eco5,cell_area_um2,2486.94
breezeway_acs_1250_eco5,core_area_um2,95996.2
breezeway_acs_1250_eco5,die_area_um2,97804.1
breezeway_acs_1250_eco5,excepted_endpoints,362
breezeway_acs_1250_eco5,exceptions,38
breezeway_acs_1250_eco5,hold_slack_ns,0.008552
breezeway_acs_1250_eco5,max_delays_ns,0.8
breezeway_acs_1250_eco5,period_ns,0.8
breezeway_acs_1250_eco5,power_mw,173.464
breezeway_acs_1250_eco5,setup_slack_ns,0.029355
breezeway_acs_1250_eco5,synth_cells,9996
breezeway_acs_1250_eco5,timed_endpoints,10612
breezeway_acs_1250_eco5,wire_length_um,318018
breezeway_acs_eco1,bench_block_cycles,8192
breezeway_acs_eco1,cell_area_um2,2522.35
breezeway_acs_eco1,core_area_um2,95996.2
breezeway_acs_eco1,die_area_um2,97804.1
breezeway_acs_eco1,excepted_endpoints,362
breezeway_acs_eco1,exceptions,38
breezeway_acs_eco1,hold_slack_ns,0.00488
breezeway_acs_eco1,max_delays_ns,0.8
breezeway_acs_eco1,period_ns,0.88889
breezeway_acs_eco1,power_mw,161.185
breezeway_acs_eco1,setup_slack_ns,0.032978
breezeway_acs_eco1,synth_cells,9996
breezeway_acs_eco1,timed_endpoints,10612
breezeway_acs_eco1,wire_length_um,309710
breezeway_acs_eco2,bench_block_cycles,8192
breezeway_acs_eco2,cell_area_um2,2566.85
breezeway_acs_eco2,core_area_um2,95996.2
breezeway_acs_eco2,die_area_um2,97804.1
breezeway_acs_eco2,excepted_endpoints,362
breezeway_acs_eco2,exceptions,38
breezeway_acs_eco2,hold_slack_ns,0.006231
breezeway_acs_eco2,max_delays_ns,0.8
breezeway_acs_eco2,period_ns,0.88889
breezeway_acs_eco2,power_mw,161.372
breezeway_acs_eco2,setup_slack_ns,0.033177
breezeway_acs_eco2,synth_cells,9996
breezeway_acs_eco2,timed_endpoints,10612
breezeway_acs_eco2,wire_length_um,309964
breezeway_acs_eco3,bench_block_cycles,8192
breezeway_acs_eco3,cell_area_um2,2566.85
breezeway_acs_eco3,core_area_um2,95996.2
breezeway_acs_eco3,die_area_um2,97804.1
breezeway_acs_eco3,excepted_endpoints,362
breezeway_acs_eco3,exceptions,38
breezeway_acs_eco3,hold_slack_ns,0.006231
breezeway_acs_eco3,max_delays_ns,0.8
breezeway_acs_eco3,period_ns,0.88889
breezeway_acs_eco3,power_mw,161.291
breezeway_acs_eco3,setup_slack_ns,0.033279
breezeway_acs_eco3,synth_cells,9993
breezeway_acs_eco3,timed_endpoints,10612
breezeway_acs_eco3,wire_length_um,310475
breezeway_acs_eco4,bench_block_cycles,8192
breezeway_acs_eco4,cell_area_um2,2566.85
breezeway_acs_eco4,core_area_um2,95996.2
breezeway_acs_eco4,die_area_um2,97804.1
breezeway_acs_eco4,excepted_endpoints,362
breezeway_acs_eco4,exceptions,38
breezeway_acs_eco4,hold_slack_ns,0.006231
breezeway_acs_eco4,max_delays_ns,0.8
breezeway_acs_eco4,period_ns,0.88889
breezeway_acs_eco4,power_mw,113.233
breezeway_acs_eco4,setup_slack_ns,0.023249
breezeway_acs_eco4,synth_cells,9993
breezeway_acs_eco4,timed_endpoints,10612
breezeway_acs_eco4,wire_length_um,310475
breezeway_acs_eco5,bench_block_cycles,8192
breezeway_acs_eco5,cell_area_um2,2566.85
breezeway_acs_eco5,core_area_um2,95996.2
breezeway_acs_eco5,die_area_um2,97804.1
breezeway_acs_eco5,excepted_endpoints,362
breezeway_acs_eco5,exceptions,38
breezeway_acs_eco5,hold_slack_ns,0.006231
breezeway_acs_eco5,max_delays_ns,0.8
breezeway_acs_eco5,period_ns,0.88889
breezeway_acs_eco5,power_mw,113.244
breezeway_acs_eco5,setup_slack_ns,0.023249
breezeway_acs_eco5,synth_cells,9993
breezeway_acs_eco5,timed_endpoints,10612
breezeway_acs_eco5,wire_length_um,310475
