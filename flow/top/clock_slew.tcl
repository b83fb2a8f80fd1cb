# Top clock slew aims

# Sign-off holds every register clock pin to 60 ps of slew, and the tree is
# built to meet that at the slow corner. Steps that change clock nets after
# the tree keep each pin of the tree to the same share of the limit that the
# tree builder aims at: four fifths on placement estimates, nine tenths on
# extracted wires.
set ::clock_slew_limit 60.0
set ::clock_slew_estimated [expr {0.8 * $::clock_slew_limit}]
set ::clock_slew_extracted [expr {0.9 * $::clock_slew_limit}]

# Return the worst slew, in ps, at the clock pins of registers, latches and
# clock gates that a net drives, with the pin where it occurs. The tree's
# inner nets, whose loads are its own buffers, are not held to the aim.
proc clock_net_slew {net} {
  set worst 0.0
  set at ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [sta::db_to_sta_pin $iterm]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set at [get_full_name $pin]
      }
    }
  }
  return [list $worst $at]
}

# Return the worst slew, in ps, at every input pin that a net drives, the
# tree's own buffers included, with the pin where it occurs
proc clock_net_input_slew {net} {
  set worst 0.0
  set at ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set at [get_full_name $pin]
      }
    }
  }
  return [list $worst $at]
}
