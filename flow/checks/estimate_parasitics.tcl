# Netlist and estimated parasitics of an unrouted layout

set odb $::env(ESTIMATE_ODB)
puts "estimate_parasitics.tcl: reading $odb"
foreach file $::env(ESTIMATE_LIBS) {
  read_liberty $file
}
read_db $odb

# Write the netlist without the cells that only the layout has
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL} || [string match "*FILLER*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)

# Estimate the wires from the placement, as the flow does before routing
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate_parasitics.tcl: wrote $::env(ESTIMATE_NETLIST) and $::env(ESTIMATE_SPEF)"
