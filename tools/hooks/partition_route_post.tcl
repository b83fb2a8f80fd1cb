# hb_partition after detailed routing

# Repair hold and setup again on extracted wires. The routed clock moves
# the fast corner's hold at the input registers by some ps against the
# estimate that the earlier repairs used. Setup is repaired with 10 ps to
# spare: on run p11 sign-off read the worst setup path (frc_kind[0] to an
# input register) 2.4 ps worse than this session's +0.8 ps, and the
# partition keeps at least the +4.7 ps that p10 was signed off with.
repair_routed_timing -hold_margin 5 -setup_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Mend the few markers that the repair's incremental routing can leave
# beside the memories' pins
finish_route

# Check the routing after the repair, for the report that the gate reads
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
