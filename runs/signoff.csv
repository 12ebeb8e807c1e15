name,figure,value
ctp_core,bench_cycles_per_event,4
ctp_core,bench_latency_max_cycles,30
ctp_core,bench_latency_min_cycles,30
ctp_core,cell_area_um2,306013
ctp_core,core_area_um2,4.93438e+06
ctp_core,die_area_um2,4.97331e+06
ctp_core,excepted_endpoints,1408
ctp_core,exceptions,16
ctp_core,hold_slack_ns,0.106029
ctp_core,latency_spread_cycles,0
ctp_core,max_delays_ns,7.5
ctp_core,period_ns,7.5
ctp_core,power_mw,84.0429
ctp_core,setup_slack_ns,0.886277
ctp_core,synth_cells,11141
ctp_core,timed_endpoints,13823
ctp_core,wire_length_um,2.01759e+06
ctp_core-frame_flag,bench_cycles_per_event,4
ctp_core-frame_flag,bench_latency_max_cycles,30
ctp_core-frame_flag,bench_latency_min_cycles,30
ctp_core-frame_flag,cell_area_um2,306013
ctp_core-frame_flag,core_area_um2,4.93438e+06
ctp_core-frame_flag,die_area_um2,4.97331e+06
ctp_core-frame_flag,excepted_endpoints,1408
ctp_core-frame_flag,exceptions,16
ctp_core-frame_flag,hold_slack_ns,0.10603
ctp_core-frame_flag,latency_spread_cycles,0
ctp_core-frame_flag,max_delays_ns,7.5
ctp_core-frame_flag,period_ns,7.5
ctp_core-frame_flag,power_mw,84.0609
ctp_core-frame_flag,setup_slack_ns,0.886159
ctp_core-frame_flag,synth_cells,11178
ctp_core-frame_flag,timed_endpoints,13823
ctp_core-frame_flag,wire_length_um,2.02825e+06
ctp_tile,bench_cycles,9615
ctp_tile,cell_area_um2,438345
ctp_tile,core_area_um2,732548
ctp_tile,die_area_um2,747422
ctp_tile,excepted_endpoints,2032
ctp_tile,exceptions,8
ctp_tile,hold_slack_ns,0.06733
ctp_tile,max_delays_ns,7.5
ctp_tile,period_ns,7.5
ctp_tile,power_mw,14.1764
ctp_tile,setup_slack_ns,1.12288
ctp_tile,synth_cells,18501
ctp_tile,timed_endpoints,17636
ctp_tile,wire_length_um,1.83819e+06
ctp_tile-halo_pass,bench_cycles,9615
ctp_tile-halo_pass,cell_area_um2,438345
ctp_tile-halo_pass,core_area_um2,732548
ctp_tile-halo_pass,die_area_um2,747422
ctp_tile-halo_pass,excepted_endpoints,2032
ctp_tile-halo_pass,exceptions,8
ctp_tile-halo_pass,hold_slack_ns,0.06733
ctp_tile-halo_pass,max_delays_ns,7.5
ctp_tile-halo_pass,period_ns,7.5
ctp_tile-halo_pass,power_mw,14.1787
ctp_tile-halo_pass,setup_slack_ns,1.12275
ctp_tile-halo_pass,synth_cells,18526
ctp_tile-halo_pass,timed_endpoints,17636
ctp_tile-halo_pass,wire_length_um,1.83881e+06
