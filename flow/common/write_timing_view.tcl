# Timing view of a block in one mode and corner

set name $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
puts "write_timing_view.tcl: $name in $mode mode at the $corner corner"
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file readable $file]} {
    puts "write_timing_view.tcl: cannot read $file"
    exit 2
  }
}

# Load this corner alone. With several corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Refuse constraints that set a driving cell, because the view writer would
# count the clock port's driver into every arc
set ::view_drivers 0
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {
  incr ::view_drivers
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$::view_drivers} {
  puts "write_timing_view.tcl: $::env(VIEW_SDC) sets a driving cell $::view_drivers times"
  exit 2
}
set_propagated_clock [all_clocks]

# Write the model with the block's own clock tree in its arcs
file mkdir [file dirname $out]
write_timing_model -library_name ${name}_${mode}_$corner -cell_name $name $out
puts "write_timing_view.tcl: wrote $out"
