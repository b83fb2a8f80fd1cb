# hb_partition after detailed routing

# Repair hold and setup again on extracted wires. The routed clock moves
# the fast corner's hold at the input registers by some ps against the
# estimate that the earlier repairs used.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Mend the few markers that the repair's incremental routing can leave
# beside the memories' pins
finish_route

# Check the routing after the repair, for the report that the gate reads
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
