# Top repair after placement

# Keep each stream's ready port on its one input buffer. On run t27 the
# repair after global routing took the pp_ready buffer out and hung an OA21
# of the ready logic on the port itself. The port net is kept from every
# later repair; the buffer may still be sized and moved.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {pp_ready ex_ready} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 941 "repair.tcl: $port should reach one buffer, found [llength $loads] loads"
  }

  # Start the buffer at the pin. pp_ready's pin lies on the north edge in
  # the channel between u_part2 and u_part3, which has no rows, so placement
  # takes its buffer to the band's edge 91 um below the pin.
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  puts "Ready port: $port on [$buffer getName] ([[$buffer getMaster] getName]), kept from repair"
}

# Repair setup on placement wires before the tree, so that placement is
# judged with sized cells; hold waits for the tree
repair_timing_helper -setup
