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

# Clock the stream port registers, their spares and the skids' flags late,
# by TOP_PORT_LATE, which stays inside the 37 ps around the mean arrival
# that the port registers are held to. Each stream's ready reaches them in
# its own cycle from a port whose budget counts from the mean arrival, and
# their data leave for the output pins. On run t25, by the flow's gate at
# SS, the ready paths allowed a clock from 30 ps before the mean and the pp
# stream's data outputs one up to 51 ps after it; 10 ps lies near the middle
# and keeps 27 ps to the port skew limit. (Before the flow counted its port
# budgets as sign-off does, its stages read the ready paths 46 ps worse, and
# 25 ps was used.)
set late_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^u_output\.u_(pp|ex)_port\.(u_port/|u_spare/|port_valid_q|port_last|spare_valid|spare_last)} [$inst getName]]} continue
  lappend late_pins [sta::find_pin "[string map {/ \\/} [$inst getName]]/CLK"]
}
if {[llength $late_pins] < 4096} {
  utl::error FLW 932 "expected over 4,096 stream port and spare registers, found [llength $late_pins]"
}
set_clock_latency $::env(TOP_PORT_LATE) $late_pins
puts "Clock tree: [llength $late_pins] stream port and spare registers $::env(TOP_PORT_LATE) ps late"
