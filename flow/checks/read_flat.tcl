# Flat design of the top and its partitions

# Refuse to start without every input
foreach name {FLAT_LIBS FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_flat.tcl: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)] {
  if {![file readable $file]} {
    puts "read_flat.tcl: cannot read $file"
    exit 2
  }
}

# Link the top with each partition instance's own netlist
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_PARTITION)} {
    lappend partitions [get_full_name $cell]
  }
}
if {![llength $partitions]} {
  puts "read_flat.tcl: $::env(FLAT_TOP) holds no instance of $::env(FLAT_PARTITION)"
  exit 2
}
puts "read_flat.tcl: $::env(FLAT_TOP) with [llength $partitions] partitions ([join $partitions {, }]),\
  [llength [get_cells -hierarchical *]] cells"

# Read the top's parasitics, then each partition's under its instance
puts "read_flat.tcl: netlists $::env(FLAT_TOP_NETLIST) and $::env(FLAT_PARTITION_NETLIST),\
  parasitics $::env(FLAT_TOP_SPEF) and $::env(FLAT_PARTITION_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
