# Top before the clock tree

# Keep the stagger line's root out of the tree. u_hub.u_line_root drives the
# first delay unit and the loop's flops, and a buffer that the tree put on
# its net would move the loop's lock point by its own delay.
set line_root [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] u_hub.u_line_root*]
if {[llength $line_root] != 1} {
  utl::error FLW 931 "expected one cell for u_hub.u_line_root, found: $line_root"
}
set line_net [[[[ord::get_db_block] findInst [lindex $line_root 0]] findITerm Y] getNet]
set_cts_config -skip_nets [list [$line_net getName]]
$line_net setDoNotTouch 1
[[ord::get_db_block] findInst [lindex $line_root 0]] setDoNotTouch 1
puts "Clock tree: [$line_net getName] from [lindex $line_root 0] is left as drawn, [llength [$line_net getITerms]] pins"

# Clock the port registers of both streams and of the force bus late, by
# the value below, which stays inside the 37 ps around the mean arrival that
# port registers are held to. A port's budget counts from the late arrival
# at one register near the mean, and its capture register takes its early
# arrival. On this tree at SS each lies about 45 ps from the mean, so the
# port paths lose about 90 ps to the derates. Each stream's ready also
# reaches its port registers in its own cycle.
set late_pins {}
set late_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  if {[regexp {^u_input\.(g_port_slice\S*\.u_port_bits\.|u_port_kind\.|ready_q|port_valid)} $name]} {
    incr late_inputs
  } elseif {![regexp {^u_output\.u_(pp|ex)_port\.(u_port/|u_spare/|port_valid_q|port_last|spare_valid|spare_last)} $name]} {
    continue
  }
  lappend late_pins [sta::find_pin "[string map {/ \\/} $name]/CLK"]
}
if {[llength $late_pins] - $late_inputs < 4096 || $late_inputs < 768} {
  utl::error FLW 932 "expected over 4,096 stream port and spare registers and 768 force bus port registers,\
    found [expr {[llength $late_pins] - $late_inputs}] and $late_inputs"
}
set_clock_latency $::env(TOP_PORT_LATE) $late_pins
puts "Clock tree: [llength $late_pins] port registers, $late_inputs of them the force bus's, $::env(TOP_PORT_LATE) ps late"
