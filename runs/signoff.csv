name,figure,value
hb_partition,bench_latency_cycles,13
hb_partition,bench_pass_cycles,140
hb_partition,cell_area_um2,6802.55
hb_partition,core_area_um2,14737.9
hb_partition,die_area_um2,15278.7
hb_partition,excepted_endpoints,0
hb_partition,exceptions,6
hb_partition,hold_slack_ns,0.012452
hb_partition,period_ns,0.7407
hb_partition,power_mw,121.873
hb_partition,setup_slack_ns,0.013136
hb_partition,synth_cells,40395
hb_partition,timed_endpoints,39756
hb_partition,wire_length_um,240349
