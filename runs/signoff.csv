name,figure,value
ctp_tile,bench_cycles_per_event,4
ctp_tile,bench_latency_max_cycles,30
ctp_tile,bench_latency_min_cycles,30
ctp_tile,cell_area_um2,427494
ctp_tile,core_area_um2,732548
ctp_tile,die_area_um2,747422
ctp_tile,excepted_endpoints,2032
ctp_tile,exceptions,8
ctp_tile,hold_slack_ns,0.077158
ctp_tile,max_delays_ns,7.5
ctp_tile,period_ns,7.5
ctp_tile,power_mw,11.5907
ctp_tile,setup_slack_ns,0.782143
ctp_tile,synth_cells,18583
ctp_tile,timed_endpoints,17412
ctp_tile,wire_length_um,1.79561e+06
