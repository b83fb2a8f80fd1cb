# Columbine-HB top: setup repair on the routed layout at the slow corner

# The flow's stages time the slow and the fast corner in one session, where
# no number can stand for both corners' mean clock arrival, so the port
# budgets count from a register near the mean. That register's own clock
# path is derated and shares part of the tree with the port registers, and
# the credit for the shared part differs from path to path: on run t26 the
# route step's repair read in_ready +40.3 ps where sign-off's way of timing
# (one corner, the mean as a number) read -24.3 ps, 64.6 ps of shared-tree
# credit. This stage times the routed layout at the slow corner alone, with
# the budgets as numbers, as the flow's gate and sign-off do, repairs setup,
# routes what it changed and writes the layout on; the gate reads the result
# again.
#
# Hold stays with the route step's repair, which sees setup at SS in the
# same session. A hold repair in a session of the fast corner alone sees no
# setup at SS, and each one tried broke it: on run t30 the gate's setup fell
# from -8.7 to -151.0 ps, on t32 from +1.8 to -126.7 ps (three hold cells on
# a path from pp_ready), and on t34 from -13.1 to -132.5 ps (in_data ports)
# and then to -574.5 ps in capture mode's session (ex_ready).
#
# ECO_CORNER, ECO_LIBS, ECO_ODB, ECO_OUT, ECO_SDC, ECO_RULES, ECO_DRC (the
# router's check afterwards)
set corner $::env(ECO_CORNER)
puts "top_eco.tcl: $::env(ECO_ODB), corner $corner"
foreach file [concat $::env(ECO_LIBS) $::env(ECO_ODB) $::env(ECO_SDC) $::env(ECO_RULES)] {
  if {![file readable $file]} {
    puts "top_eco.tcl: cannot read $file"
    exit 2
  }
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Read the constraints as the gate does, after the wires: one corner, the
# budgets as numbers from the extracted tree's mean arrival
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
set ::one_corner_session 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Take the fillers out, and note their kinds to put them back
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    dict set fillers $master 1
  }
}
remove_fillers

# Move the lockup taps that miss, and trim the shift balance, routing the
# nets they change again
source [file join [file dirname [info script]] .. .. flow top lockup_taps.tcl]
source [file join [file dirname [info script]] .. .. flow top shift_trim.tcl]

set extract [list -ext_model_file $::env(ECO_RULES)]
proc eco_slack {when} {
  puts [format "top_eco.tcl: %s, %s corner: worst setup %.1f ps, worst hold %.1f ps" $when $::corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
eco_slack before
repair_routed_timing -setup_margin 3 -skip_hold -extract_args $extract

# Fill again, and mend any marker that the repair's routing left
filler_placement [lsort [dict keys $fillers]]
global_connect
finish_route
drt::check_drc -output_file $::env(ECO_DRC)
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
eco_slack after
write_db $::env(ECO_OUT)
puts "top_eco.tcl: wrote $::env(ECO_OUT)"
