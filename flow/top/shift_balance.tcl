# Top shift-stagger balance

# In shift mode each group's flops are clocked from their own slot of the
# delay line, one sixth of the scan period apart (the specification, section
# Scan and test clocks). A slot's error is the line's tap error plus the
# difference between the group's own tree and part0's. The top's groups hold
# all their flops in the top, whose trees are shallower than a partition's
# top branch and inner tree together: on run t25 the project's stagger
# measurement put top B's tree 87.7 ps and top A's 57.0 ps short of part0's
# at SS, so that top B's slot came 110.6 ps early against the 83.3 ps
# allowed (TT and FF met, at -65.6 and -44.5 ps), and top A's 68.5 ps.
#
# This script delays the line's slot input of each top group's bypass
# multiplexer by a chain of buffers beside the multiplexer, after the clock
# tree, until that pin's arrival at the slow corner has risen by the group's
# target. Only the staggered input of the bypass multiplexer is delayed:
# capture mode, which takes the aligned scan clock through the other input,
# and the functional clock keep their trees. The buffers are kept from later
# repairs. The targets leave about 25 ps of the 83.3 ps either way at SS by
# t25's figures; the buffers' delay scales with the corner as the trees' do
# (TT about 0.7 and FF about 0.53 times SS on t25), so TT and FF move the
# same way by less.
set balance_targets {top_a 40.0 top_b 85.0}
set balance_cell BUFx2_ASAP7_75t_R
set balance_most 12
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc balance_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 981 "shift_balance.tcl: no pin $pin_name"
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    utl::error FLW 982 "shift_balance.tcl: no clock arrival at $pin_name"
  }
  return $time
}

estimate_parasitics -placement
foreach {group target} $balance_targets {
  set mux [$block findInst u_hub.u_bypass_${group}.u_path1]
  if {$mux eq "NULL"} {
    utl::error FLW 983 "shift_balance.tcl: no instance u_hub.u_bypass_${group}.u_path1"
  }
  set pin_name "u_hub.u_bypass_${group}.u_path1/A"
  set before [balance_arrival $pin_name]
  lassign [$mux getLocation] x y
  set added {}
  while {[balance_arrival $pin_name] - $before < $target} {
    if {[llength $added] == $balance_most} {
      utl::error FLW 984 [format "shift_balance.tcl: %d buffers delay %s by only %.1f ps" \
        [llength $added] $pin_name [expr {[balance_arrival $pin_name] - $before}]]
    }
    # The hub's cells are kept from repairs; the multiplexer is freed for
    # the insertion alone
    set kept [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    insert_buffer -buffer_cell $balance_cell -load_pins [list [sta::find_pin $pin_name]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name shiftbuf_${group} -net_name shiftnet_${group}
    $mux setDoNotTouch $kept
    set driver [[[$mux findITerm A] getNet] getFirstOutput]
    lappend added [$driver getInst]
    estimate_parasitics -placement
  }
  foreach inst $added {
    $inst setDoNotTouch 1
  }
  puts [format "Shift balance: %s delayed by %.1f ps at the slow corner with %d buffers (%s)" \
    $pin_name [expr {[balance_arrival $pin_name] - $before}] [llength $added] \
    [join [lmap inst $added { $inst getName }] ", "]]
}
