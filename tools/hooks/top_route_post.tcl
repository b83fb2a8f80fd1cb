# Columbine-HB top after detailed routing

# Repair setup and hold again on extracted wires. The band's long routes
# differ most from the placement estimate that the clock tree step repaired on.
# Hold is repaired to the constraints' own uncertainty with 2 ps to spare, for
# the difference between this extraction and sign-off's.
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Mend the markers that the repair's incremental routing can leave beside
# the export port's registers
finish_route

# Check the routing after the repair, for the report that the gate reads
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
