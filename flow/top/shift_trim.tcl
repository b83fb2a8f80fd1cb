# Top shift-stagger trim on the routed layout

# The tree step delays each top group's staggered clock by a fixed target
# (shift_balance.tcl), set from the trees of run t25. On run t39 the
# project's stagger measurement of the routed layout put top B's slot 87.7
# ps late at SS against the 83.3 ps allowed (line +28.2, tree +59.5 ps),
# and 59.7 ps at TT and 57.9 ps at FF, while t38 had +15.3 ps. This script
# takes buffers out of the group's balance chain, the one next to the
# bypass multiplexer first, until that pin is trim_target ps earlier at the
# slow corner by placement estimates, and routes the nets it joined again.
# Only the staggered input of the multiplexer moves, so capture mode and
# the functional clock keep their trees. The target brings top B's slot to
# about 40 ps late at SS, and the scan clock's other corners follow by less.
set trim_targets {top_b 45.0}

proc trim_arrival {pin_name} {
  set time [get_property [sta::find_pin $pin_name] arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    utl::error FLW 991 "shift_trim.tcl: no clock arrival at $pin_name"
  }
  return $time
}

foreach {group target} $trim_targets {
  set mux [$block findInst u_hub.u_bypass_${group}.u_path1]
  if {$mux eq "NULL"} {
    utl::error FLW 992 "shift_trim.tcl: no instance u_hub.u_bypass_${group}.u_path1"
  }
  set pin_name "u_hub.u_bypass_${group}.u_path1/A"
  set input [$mux findITerm A]
  estimate_parasitics -placement
  set before [trim_arrival $pin_name]
  set removed {}
  global_route -start_incremental
  while {$before - [trim_arrival $pin_name] < $target} {
    set net [$input getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![string match shiftbuf_${group}* [$buffer getName]]} {
      utl::error FLW 993 [format "shift_trim.tcl: %s is only %.1f ps earlier with every balance buffer out" \
        $pin_name [expr {$before - [trim_arrival $pin_name]}]]
    }
    set feed [[$buffer findITerm A] getNet]

    # Join the multiplexer to the buffer's input net and drop the buffer.
    # The hub's cells and the balance buffers are kept from repairs, so
    # they are freed for the edit alone.
    foreach wired [list $net $feed] {
      $wired setDoNotTouch 0
      set wire [$wired getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lappend removed [$buffer getName]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    set kept [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    $input connect $feed
    $mux setDoNotTouch $kept
    odb::dbNet_destroy $net
    estimate_parasitics -placement
  }
  global_route -end_incremental
  detailed_route -verbose 0
  puts [format "shift_trim.tcl: %s %.1f ps earlier at the slow corner by estimate without %s" \
    $pin_name [expr {$before - [trim_arrival $pin_name]}] [join $removed ", "]]
  extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
}
