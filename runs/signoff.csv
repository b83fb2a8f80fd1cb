name,figure,value
hb_partition,bench_latency_cycles,13
hb_partition,bench_pass_cycles,140
hb_partition,cell_area_um2,6794.29
hb_partition,core_area_um2,14620.7
hb_partition,die_area_um2,15172.8
hb_partition,excepted_endpoints,0
hb_partition,exceptions,5
hb_partition,hold_slack_ns,0.012706
hb_partition,period_ns,0.7407
hb_partition,power_mw,122.111
hb_partition,setup_slack_ns,0.011613
hb_partition,synth_cells,39597
hb_partition,timed_endpoints,46046
hb_partition,wire_length_um,240694
