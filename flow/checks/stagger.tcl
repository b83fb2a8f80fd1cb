# Shift stagger on the layout

set corner $::env(STAGGER_CORNER)
set period $::env(STAGGER_PERIOD)
set hub_rtl $::env(STAGGER_HUB_RTL)
set groups {part0 top_a part1 part2 top_b part3}
set slot_width [expr {$period / 6.0}]
set slot_tolerance [expr {0.1 * $slot_width}]
puts [format "stagger.tcl: corner %s, period %.0f ps, slots %.1f ps apart within %.1f ps" $corner $period $slot_width $slot_tolerance]

# Take the start tap from the hub's parameters
if {[catch {open $hub_rtl} channel]} {
  puts "stagger.tcl: cannot read $hub_rtl"
  exit 2
}
set text [read $channel]
close $channel
if {![regexp {START_COARSE\s*=\s*(\d+)} $text -> start_coarse] || ![regexp {START_FINE\s*=\s*(\d+)} $text -> start_fine]} {
  puts "stagger.tcl: $hub_rtl gives no START_COARSE and START_FINE"
  exit 2
}
set start_tap [expr {6 * $start_coarse + $start_fine}]

source [file join [file dirname [info script]] read_flat.tcl]

# Clock the hub as in shift after calibration. The bypass selects are held
# at their pins rather than through scan_en, which in this timer would also
# hold every clock gate's test enable and stop its clock.
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
foreach group $groups {
  set root [get_pins -quiet u_hub.u_clock_$group.u_join/Y]
  set selects [get_pins -quiet "u_hub.u_bypass_$group.u_sel_inv/A u_hub.u_bypass_$group.u_path1/B"]
  if {[llength $root] != 1 || [llength $selects] != 2} {
    puts "stagger.tcl: the hub has no clock and bypass multiplexer for group $group"
    exit 2
  }
  set_case_analysis 1 $selects
  create_generated_clock -name group_$group -source [get_ports scan_clk] -combinational $root
}
set_propagated_clock [all_clocks]

# Take the arrival of a clock edge at a pin midway between early and late,
# since the cells' pin capacitance ranges part them by up to 15% along the line
proc arrival {pin clock edge} {
  with_output_to_variable text {report_arrival $pin}
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source rise_early rise_late fall_early fall_late]} continue
    if {$name ne $clock || $source ne $mark} continue
    lassign [expr {$edge eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list [expr {($early + $late) / 2.0}] $early $late]
    }
  }
  puts "stagger.tcl: no $edge arrival of $clock at [get_full_name $pin]"
  exit 2
}

# Find where a delay unit hands the clock on: the output pin of one of its
# cells whose net reaches a cell outside the unit
proc unit_output {unit} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_hub.$unit.*] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      if {![string match "u_hub.$unit.*" [get_full_name $load]]} {
        lappend found $pin
        break
      }
    }
  }
  if {[llength $found] != 1} {
    puts "stagger.tcl: [llength $found] pins hand the clock on from u_hub.$unit, not one"
    exit 2
  }
  return $found
}

# Find the line's input: the clock pin of the first unit whose net comes
# from outside the line
set line_start {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_hub.u_unit1.*] -filter "direction == input"] {
  if {![sta::is_clock $pin]} continue
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {![llength $driver] || ![string match "u_hub.u_unit1.*" [get_full_name $driver]]} {
    lappend line_start $pin
  }
}
if {[llength $line_start] != 1} {
  puts "stagger.tcl: [llength $line_start] pins take the clock into the delay line, not one"
  exit 2
}
set points [list $line_start]
for {set unit 1} {$unit <= 6} {incr unit} {
  lappend points [unit_output u_unit$unit]
}
set line_end [lindex $points 6]

# Find the phase detector: the one register that samples the line's end
set detector {}
foreach pin [get_fanout -from $line_end -endpoints_only] {
  if {[get_property [get_cells -of_objects $pin] is_sequential]} {
    lappend detector $pin
  }
}
if {[llength $detector] != 1} {
  puts "stagger.tcl: [llength $detector] registers sample the delay line's end, not one"
  exit 2
}
set detector_cell [get_cells -of_objects $detector]
set detector_clock {}
foreach pin [get_pins -of_objects $detector_cell -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    lappend detector_clock $pin
  }
}
if {[llength $detector_clock] != 1} {
  puts "stagger.tcl: the phase detector [get_full_name $detector_cell] shows no single clock pin"
  exit 2
}
puts "stagger.tcl: line from [get_full_name $line_start] to [get_full_name $line_end],\
  detector [get_full_name $detector] clocked at [get_full_name $detector_clock]"

# Set the tap as the loop's hold register gives it
proc set_tap {tap} {
  set coarse [expr {$tap / 6}]
  set fine [expr {$tap % 6}]
  for {set bit 0} {$bit < 6} {incr bit} {
    set_case_analysis [expr {($coarse >> $bit) & 1}] [get_pins u_hub.u_loop.u_hold.u_coarse$bit/QN]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    set_case_analysis [expr {($fine >> $bit) & 1}] [get_pins u_hub.u_loop.u_hold.u_fine$bit/QN]
  }
}

# Time the line at a tap: its six units from its input to its end, and
# what the phase detector sees, from its clock pin to the line's end at its
# data pin
set timed {}
proc time_line {tap} {
  global line_start line_end detector detector_clock period timed
  if {[dict exists $timed $tap]} {
    return [dict get $timed $tap]
  }
  set_tap $tap
  lassign [arrival $line_start scan_clk rise] start start_early start_late
  lassign [arrival $line_end scan_clk rise] end end_early end_late
  set line [expr {$end - $start}]
  set seen [expr {[lindex [arrival $detector scan_clk rise] 0] - [lindex [arrival $detector_clock scan_clk rise] 0]}]
  puts [format "  tap %3d (coarse %2d, fine %d): line %7.1f ps, %.3f T (early %.1f, late %.1f), at the detector %.1f ps" \
    $tap [expr {$tap / 6}] [expr {$tap % 6}] $line [expr {$line / $period}] \
    [expr {$end_early - $start_early}] [expr {$end_late - $start_late}] $seen]
  dict set timed $tap [list $line $seen]
  return [list $line $seen]
}

# Step the tap as the loop does: whole coarse counts until the sample first
# reverses, then single pairs, until it swings between two taps, and end on
# the nearer of the two. The sample reads the line short while its delay
# modulo the period lies above half a period. Index 0 settles on the line's
# own delay, index 1 on what the detector sees.
proc settle {start index} {
  global period
  set tap $start
  set coarse_mode 1
  set last ""
  set visits {}
  for {set step 0} {$step < 300} {incr step} {
    set delay [lindex [time_line $tap] $index]
    set up [expr {fmod($delay, $period) > $period / 2.0}]
    if {$coarse_mode && $last ne "" && $up != $last} {
      set coarse_mode 0
    }
    dict incr visits $tap
    if {[dict get $visits $tap] > 2} {
      break
    }
    if {$coarse_mode} {
      set next [expr {$up ? ($tap / 6 < 63 ? $tap + 6 : $tap) : ($tap / 6 > 0 ? $tap - 6 : $tap)}]
    } else {
      set next [expr {$up ? min($tap + 1, 383) : max($tap - 1, 0)}]
    }
    set last $up
    set tap $next
  }
  set best ""
  dict for {candidate count} $visits {
    if {$count < 2} continue
    set error [expr {abs([lindex [time_line $candidate] $index] - $period)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq ""} {
    puts "stagger.tcl: the loop does not settle from tap $start"
    exit 2
  }
  return $best
}

# Measure each group's mean rising arrival at its flops against its slot,
# and the high time at the group's root. The error of slot k splits into the
# line's own part, the arrival at unit k's output against k/6 of the period
# from the line's input, and the tree's part, the group's delay from there
# to its flops against u_part0's from the line's input.
proc measure_slots {tap label judged} {
  global groups period slot_width slot_tolerance misses points
  set_tap $tap
  set rows {}
  set slot 0
  foreach group $groups {
    set times {}
    foreach pin [all_registers -rise_clock group_$group -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {$gate} continue
      lappend times [lindex [arrival $pin group_$group rise] 0]
    }
    if {![llength $times]} {
      puts "stagger.tcl: group $group clocks no flop"
      exit 2
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set root [get_pins u_hub.u_clock_$group.u_join/Y]
    set high [expr {[lindex [arrival $root group_$group fall] 0] - [lindex [arrival $root group_$group rise] 0]}]
    set point [lindex [arrival [lindex $points $slot] scan_clk rise] 0]
    lappend rows [list $group [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {100.0 * $high / $period}] $point]
    incr slot
  }

  puts "slots at tap $tap (coarse [expr {$tap / 6}], fine [expr {$tap % 6}]), $label:"
  puts [format "  %-4s %-6s %6s %8s %8s %8s %8s %8s %7s %7s %7s %8s" slot group flops mean spread delay edge target error \
    line tree high]
  lassign [lindex $rows 0] - - reference - - - start
  set slot 0
  foreach row $rows {
    lassign $row group count mean earliest latest high point
    set edge [expr {$mean - $reference}]
    set target [expr {$slot * $slot_width}]
    set error [expr {$edge - $target}]
    set line [expr {$point - $start - $target}]
    set tree [expr {$error - $line}]
    puts [format "  %-4d %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %+7.1f %+7.1f %+7.1f %7.2f%%" $slot $group $count $mean \
      [expr {$latest - $earliest}] [expr {$mean - $point}] $edge $target $error $line $tree $high]
    if {$judged && abs($error) > $slot_tolerance} {
      lappend misses [format "slot_%s %+.1f ps at tap %d (line %+.1f, tree %+.1f)" $group $error $tap $line $tree]
    }
    if {$judged && ($high < 45.0 || $high > 55.0)} {
      lappend misses [format "duty_%s %.2f%% at tap %d" $group $high $tap]
    }
    incr slot
  }
}

set misses {}

# Check that the start tap lies in the loop's capture range, by what the
# detector sees
lassign [time_line $start_tap] start_delay start_seen
set share [expr {$start_seen / $period}]
puts [format "start tap %d (coarse %d, fine %d): %.3f T at the detector, range 0.5 T to 1.5 T" $start_tap $start_coarse \
  $start_fine $share]
if {$share <= 0.5 || $share >= 1.5} {
  lappend misses [format "start_tap %.3f T" $share]
}

# Check that the detector is clocked from the line's own input, since any
# delay between the two moves the lock point by that amount
set offset [expr {[lindex [arrival $detector_clock scan_clk rise] 0] - [lindex [arrival $line_start scan_clk rise] 0]}]
set shared [expr {[get_full_name [get_nets -of_objects $line_start]] eq [get_full_name [get_nets -of_objects $detector_clock]]}]
puts [format "detector clock: net %s, %s the line's input net, %+.1f ps from the line's input" \
  [get_full_name [get_nets -of_objects $detector_clock]] [expr {$shared ? "on" : "not on"}] $offset]
if {!$shared || abs($offset) > $slot_tolerance / 6.0} {
  lappend misses [format "detector_clock %+.1f ps from the line's input, which moves the lock point by as much" $offset]
}

# Find the tap that the loop locks to, where the line seen from the
# detector's clock pin adds up to one period, and the quantization there
set locked [settle $start_tap 1]
puts "quantization at $corner, what the detector sees against one period:"
foreach tap [lsort -unique -integer [list [expr {max($locked - 1, 0)}] $locked [expr {min($locked + 1, 383)}]]] {
  lassign [time_line $tap] line seen
  puts [format "  at tap %3d (coarse %2d, fine %d): line %7.1f ps, at the detector %7.1f ps, phase error %+6.1f ps%s" $tap \
    [expr {$tap / 6}] [expr {$tap % 6}] $line $seen [expr {$seen - $period}] [expr {$tap == $locked ? ", locked" : ""}]]
}
lassign [time_line $locked] locked_line locked_seen
puts [format "locked tap at %s: %d (coarse %d, fine %d), line %.1f ps, %.3f T, at the detector %.1f ps" $corner $locked \
  [expr {$locked / 6}] [expr {$locked % 6}] $locked_line [expr {$locked_line / $period}] $locked_seen]
if {abs($locked_seen - $period) > $slot_width / 6.0} {
  lappend misses [format "lock_range %.1f ps at the detector at tap %d" $locked_seen $locked]
}
measure_slots $locked "where the loop locks" 1

# Show the tap at which the line from its own input adds up to one period,
# where the loop will lock once its detector is clocked from that input
if {!$shared || abs($offset) > $slot_tolerance / 6.0} {
  set own [settle $start_tap 0]
  lassign [time_line $own] own_line
  puts [format "line alone at %s: tap %d (coarse %d, fine %d), line %.1f ps, %.3f T" $corner $own \
    [expr {$own / 6}] [expr {$own % 6}] $own_line [expr {$own_line / $period}]]
  if {$own != $locked} {
    measure_slots $own "where the line alone adds up to one period, not judged" 0
  }
  puts "line alone case analysis at $corner: $corner {[expr {$own / 6}] [expr {$own % 6}]}"
}

# Give the locked tap as the shift mode's case analysis takes it
puts "shift case analysis at $corner: $corner {[expr {$locked / 6}] [expr {$locked % 6}]}"

# Name each miss
if {[llength $misses]} {
  foreach miss $misses {
    puts "  miss  $miss"
  }
  puts "stagger.tcl: $corner missed [llength $misses] targets"
  exit 1
}
puts "stagger.tcl: $corner met the start range, the lock point, the six slots and the high times"
