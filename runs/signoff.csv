name,figure,value
columbine_hb,bench_latency_cycles,13
columbine_hb,bench_pass_cycles,140
columbine_hb,cell_area_um2,13959.3
columbine_hb,core_area_um2,29711.5
columbine_hb,die_area_um2,91139.6
columbine_hb,excepted_endpoints,23844
columbine_hb,exceptions,17
columbine_hb,hold_slack_ns,0.002127
columbine_hb,max_delays_ns,13.2407
columbine_hb,period_ns,0.7407
columbine_hb,power_mw,459.575
columbine_hb,setup_slack_ns,0.003827
columbine_hb,synth_cells,60615
columbine_hb,timed_endpoints,131944
columbine_hb,wire_length_um,1.16806e+06
hb_partition,bench_latency_cycles,13
hb_partition,bench_pass_cycles,140
hb_partition,cell_area_um2,6801
hb_partition,core_area_um2,14620.7
hb_partition,die_area_um2,15172.8
hb_partition,excepted_endpoints,0
hb_partition,exceptions,5
hb_partition,hold_slack_ns,0.013133
hb_partition,period_ns,0.7407
hb_partition,power_mw,90.6486
hb_partition,setup_slack_ns,0.007168
hb_partition,synth_cells,39597
hb_partition,timed_endpoints,46046
hb_partition,wire_length_um,252129
