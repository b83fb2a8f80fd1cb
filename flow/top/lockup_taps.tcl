# Lockup latch taps on the routed layout

# Each lockup latch into a partition is clocked from a tap buffer beside a
# net of its group's branch, chosen at the tree from placement estimates.
# Once routed, the functional clock can reach the latches so late that the
# half-cycle path from a latch to the partition's scan pin misses: on run
# t39 scan_lockup_u_part1_in_1 to u_part1/scan_in[1] read -0.2 ps at SS in
# the flow's constraints, and the repair cannot mend it on its data side. A
# tap whose latches miss by less than tap_margin is fed from the next net up
# the branch, through a non-inverting buffer's input, and both nets are
# routed again. An earlier latch clock also widens hold at the latches'
# inputs, and in shift the latches hold their bit for half a period anyway.
#
# Routing a branch net again can lengthen it: on run t39 the branch net of
# four clock gates of u_output went from 66.2 to 94.0 ps of slew at SS. Once
# extracted, the clock pins on both nets and below the tap are held to the
# extracted slew aim, and a move that breaks it is taken back.
set tap_margin 5.0
source [file join [file dirname [info script]] clock_slew.tcl]

# Return the nets whose clock pins a move touches: the two nets it routes
# again and the nets below the tap, down to the latches
proc tap_nets {move} {
  lassign $move tap input branch above slack
  set nets [list $branch $above]
  set level [list [[$tap findITerm Y] getNet]]
  for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
    set next {}
    foreach net $level {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set level $next
  }
  return $nets
}

# Return the worst clock pin slew over a move's nets, with its pin
proc tap_slew {move} {
  set worst {0.0 ""}
  foreach net [tap_nets $move] {
    set found [clock_net_slew $net]
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst $found
    }
  }
  return $worst
}

# Connect each tap of a list of moves to a net, and route both of its nets
# again
proc tap_route {moves side} {
  global_route -start_incremental
  foreach move $moves {
    lassign $move tap input branch above slack
    foreach net [list $branch $above] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    $input disconnect
    $input connect [expr {$side eq "above" ? $above : $branch}]
  }
  global_route -end_incremental
  detailed_route -verbose 0
  extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
}

proc tap_slack {tap} {
  set worst ""
  foreach path [find_timing_paths -from [get_cells scan_lockup_*] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1] {
    set latch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set clock_net [[[[ord::get_db_block] findInst $latch] findITerm CLK] getNet]
    set leaf [[$clock_net getFirstOutput] getInst]
    set tap_net [[$leaf findITerm A] getNet]
    if {[[[$tap_net getFirstOutput] getInst] getName] ne [$tap getName]} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set moves {}
foreach tap [$block getInsts] {
  if {![string match lockup_tap* [$tap getName]]} continue
  set slack [tap_slack $tap]
  if {$slack eq ""} {
    utl::error FLW 981 "lockup_taps.tcl: no timed path from the latches of [$tap getName]"
  }
  set input [$tap findITerm A]
  set branch [$input getNet]
  set driver [[$branch getFirstOutput] getInst]
  if {$slack >= $tap_margin} {
    puts [format "lockup_taps.tcl: %s on %s, latches' worst setup %.1f ps, kept" [$tap getName] [$branch getName] $slack]
    continue
  }
  if {![regexp {^BUF} [[$driver getMaster] getName]]} {
    utl::error FLW 982 "lockup_taps.tcl: [$branch getName] is not driven by a buffer, so [$tap getName] has no net above it"
  }
  set above [[$driver findITerm A] getNet]
  lappend moves [list $tap $input $branch $above $slack]
}

if {[llength $moves]} {
  foreach move $moves {
    lassign $move tap input branch above slack
    puts [format "lockup_taps.tcl: %s from %s to %s, latches' worst setup %.1f ps before" \
      [$tap getName] [$branch getName] [$above getName] $slack]
  }
  tap_route $moves above

  # Take back the moves whose clock pins go over the slew aim
  set back {}
  foreach move $moves {
    set tap [lindex $move 0]
    lassign [tap_slew $move] slew at
    if {$slew > $::clock_slew_extracted} {
      lappend back $move
      puts [format "lockup_taps.tcl: %s taken back, %.1f ps of slew at %s against %.1f" \
        [$tap getName] $slew $at $::clock_slew_extracted]
    } else {
      puts [format "lockup_taps.tcl: %s, latches' worst setup %.1f ps after, worst clock slew %.1f ps at %s" \
        [$tap getName] [tap_slack $tap] $slew $at]
    }
  }
  if {[llength $back]} {
    tap_route $back branch
    foreach move $back {
      set tap [lindex $move 0]
      lassign [tap_slew $move] slew at
      puts [format "lockup_taps.tcl: %s back on %s, latches' worst setup %.1f ps, worst clock slew %.1f ps at %s" \
        [$tap getName] [[lindex $move 2] getName] [tap_slack $tap] $slew $at]
      if {$slew > $::clock_slew_extracted} {
        utl::error FLW 987 [format "lockup_taps.tcl: %.1f ps of clock slew at %s with %s on either net" \
          $slew $at [$tap getName]]
      }
    }
  }
}
