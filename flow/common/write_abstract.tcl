# Abstract views of a block, one corner a session

# Views are written one corner a session: with several corners loaded, the
# fast view takes the slow clock-to-output.
set name $::env(ABSTRACT_NAME)
set corner $::env(ABSTRACT_CORNER)
set odb $::env(ABSTRACT_ODB)
set out $::env(ABSTRACT_OUT)
file mkdir $out
puts "write_abstract.tcl: $name at the $corner corner, from $odb"

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the view constraints, after the tree if the layout has one
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(ABSTRACT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model holds the source latency, which the top gives itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
