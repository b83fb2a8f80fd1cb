# Top repair after placement

# Keep the net between each data port and its port buffer from every later
# repair, so that no repair hangs logic on a port again: on run t27 the
# repair after global routing put an OA21 of the pp stream's ready tree
# straight on the ready port beside its buffer, which sign-off's electrical
# check fails (port_buffers). The buffers themselves may still be sized. The
# clock ports are left free for the tree.
set kept_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  incr kept_ports
}
puts "Port nets: $kept_ports kept from later repairs"

# Repair setup on placement wires before the tree, so that placement is
# judged with sized cells; hold waits for the tree
repair_timing_helper -setup
