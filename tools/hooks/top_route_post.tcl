# Columbine-HB top after detailed routing

# The routed tree is kept as built. Moving port register leaves here, on
# run t27, put 24 leaves whose registers were inside their window onto new
# parents up to 51 ps late, and sign-off's port skew then failed.

# Read the constraints again on the extracted layout, so that the port
# budgets count from its clock arrivals. The stage's own constraints were
# written after global routing, from the placement's arrivals: on run t25
# they put the routed repair's worst setup at -66.9 ps where the gate read
# -7.4 ps.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold again on extracted wires. The band's long routes
# differ most from the placement estimate that the clock tree step repaired on.
# Hold is repaired with 12 ps to spare. On run t19 this session read up to
# 11.8 ps more hold slack than sign-off at FF over the 400 worst endpoints of
# each mode (median 1.1 ps), the most at the stream stage registers in
# capture, where the test clock reaches them by another path than clk.
repair_routed_timing -hold_margin 12 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Mend the markers that the repair's incremental routing can leave beside
# the export port's registers
finish_route

# Reroute the nets of any marker that is left. A clean rebuild kept two
# shorts at the export port's registers through finish_route; their nets,
# routed again from their guides, came out clean.
proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

set markers $::env(REPORTS_DIR)/5_route_markers.rpt
for {set round 1} {$round <= 3} {incr round} {
  drt::check_drc -output_file $markers
  set names [marker_nets $markers]
  if {[llength $names] == 0} break
  puts "route mending, round $round: nets [join $names {, }]"
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
}


# Check the routing after the repair, for the report that the gate reads
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
