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
# at their pins rather than through scan_en, which in OpenSTA would also hold
# every clock gate's test enable and stop its clock.
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
foreach group $groups {
  set_case_analysis 1 [get_pins "u_hub.u_bypass_$group.u_sel_inv/A u_hub.u_bypass_$group.u_path1/B"]
  create_generated_clock -name group_$group -source [get_ports scan_clk] -combinational \
    [get_pins u_hub.u_clock_$group.u_join/Y]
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
  error "no $edge arrival of $clock at [get_full_name $pin]"
}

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

# Time the line at a tap: the six units from the line's input to unit 6's
# output, and what the phase detector sees, from its clock pin to the
# line's end at its data pin
set line_start [get_pins -quiet {u_hub.u_unit1.g_base[0].u_pair.u_first/A}]
set line_end [get_pins -quiet u_hub.u_unit6.u_fine.u_join/Y]
set detector [get_pins -quiet {u_hub.u_loop.phase_sample*/D}]
set detector_clock [get_pins -quiet {u_hub.u_loop.phase_sample*/CLK}]
if {[llength $line_start] != 1 || [llength $line_end] != 1 || [llength $detector] != 1 || [llength $detector_clock] != 1} {
  puts "stagger.tcl: the delay line's ends or the phase detector are not in the netlist"
  exit 2
}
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
# reverses, then single pairs, until it swings between two taps. The sample
# reads the line short while its delay modulo the period lies above half a
# period. Index 0 settles on the line's own delay, index 1 on the detector's.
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
  return $best
}

# Measure each group's mean rising arrival at its flops against its slot,
# and the high time at the group's root
proc measure_slots {tap label suffix} {
  global groups period slot_width slot_tolerance misses
  set_tap $tap
  set rows {}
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
    lappend rows [list $group [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {100.0 * $high / $period}]]
  }

  puts "slots at tap $tap, $label:"
  puts [format "  %-4s %-6s %6s %8s %8s %8s %8s %7s %8s" slot group flops mean spread edge target error high]
  set reference [lindex $rows 0 2]
  set slot 0
  foreach row $rows {
    lassign $row group count mean earliest latest high
    set edge [expr {$mean - $reference}]
    set target [expr {$slot * $slot_width}]
    set error [expr {$edge - $target}]
    puts [format "  %-4d %-6s %6d %8.1f %8.1f %8.1f %8.1f %+7.1f %7.2f%%" $slot $group $count $mean \
      [expr {$latest - $earliest}] $edge $target $error $high]
    if {abs($error) > $slot_tolerance} {
      lappend misses [format "slot_%s%s %+.1f ps at tap %d" $group $suffix $error $tap]
    }
    if {$high < 45.0 || $high > 55.0} {
      lappend misses [format "duty_%s%s %.2f%% at tap %d" $group $suffix $high $tap]
    }
    incr slot
  }
}

set misses {}

# Check that the start tap lies in the loop's capture range, by the line's
# own delay and by what the detector sees
lassign [time_line $start_tap] start_delay start_seen
foreach {suffix delay} [list "" $start_delay _detector $start_seen] {
  set share [expr {$delay / $period}]
  puts [format "start tap %d (coarse %d, fine %d)%s: %.3f T, range 0.5 T to 1.5 T" $start_tap $start_coarse \
    $start_fine [expr {$suffix eq "" ? "" : ", at the detector"}] $share]
  if {$share <= 0.5 || $share >= 1.5} {
    lappend misses [format "start_tap%s %.3f T" $suffix $share]
  }
}

# Find the tap at which the six units add up to one period
set locked [settle $start_tap 0]
lassign [time_line $locked] locked_delay
puts [format "locked tap at %s: %d (coarse %d, fine %d), line %.1f ps, %.3f T" $corner $locked \
  [expr {$locked / 6}] [expr {$locked % 6}] $locked_delay [expr {$locked_delay / $period}]]
if {abs($locked_delay - $period) > $slot_width / 6.0} {
  lappend misses [format "lock_range line %.1f ps at tap %d" $locked_delay $locked]
}
measure_slots $locked "the six units at one period" ""

# Find where the loop settles on what its detector sees, since the
# detector's clock and the line's input leave the test clock's tree at
# different points
set sampled [settle $start_tap 1]
lassign [time_line $sampled] sampled_delay sampled_seen
puts [format "detector settles at %s: tap %d (coarse %d, fine %d), line %.1f ps, %.3f T, at the detector %.1f ps" \
  $corner $sampled [expr {$sampled / 6}] [expr {$sampled % 6}] $sampled_delay [expr {$sampled_delay / $period}] \
  $sampled_seen]
if {abs($sampled_seen - $period) > $slot_width / 6.0} {
  lappend misses [format "lock_range_detector %.1f ps at tap %d" $sampled_seen $sampled]
}
if {$sampled != $locked} {
  measure_slots $sampled "where the detector settles" _detector
}

# Name each miss
if {[llength $misses]} {
  foreach miss $misses {
    puts "  miss  $miss"
  }
  puts "stagger.tcl: $corner missed [llength $misses] targets"
  exit 1
}
puts "stagger.tcl: $corner met the start range, the six slots and the high times"
