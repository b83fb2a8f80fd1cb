# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc $::env(FLAT_SDC)
puts "flat_timing.tcl: mode $mode, corner $corner, constraints $sdc"
if {![file readable $sdc]} {
  puts "flat_timing.tcl: cannot read $sdc"
  exit 2
}
file mkdir $out
source [file join [file dirname [info script]] read_flat.tcl]

# Set up the delay calculation as sign-off's, where the build names settings
if {[info exists ::env(FLAT_SETTINGS)] && $::env(FLAT_SETTINGS) ne ""} {
  if {![file readable $::env(FLAT_SETTINGS)]} {
    puts "flat_timing.tcl: cannot read $::env(FLAT_SETTINGS)"
    exit 2
  }
  puts "flat_timing.tcl: settings from $::env(FLAT_SETTINGS)"
  source $::env(FLAT_SETTINGS)
}

# Refuse drivers without parasitics, but for ties and unloaded outputs
set misses {}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    puts "flat_timing.tcl: unparsed line of the annotation report: $line"
    exit 2
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  set cell [lindex [get_cells -quiet -of_objects $pin] 0]
  if {![llength $loads] || ($cell ne "" && [string match "TIE*" [get_property $cell ref_name]])} continue
  incr bare
  puts "  no parasitics: $name"
}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  puts "flat_timing.tcl: the annotation report gives no count"
  exit 2
}
puts "flat_timing.tcl: $unannotated drivers without parasitics, $bare of them with loads and not ties"
if {$bare} {
  lappend misses [list parasitics "$bare drivers"]
}

# Repeat an exception that ends at a partition's port as one through it, since
# the port is a hierarchical pin here and ends no path
rename set_false_path flat_set_false_path
proc set_false_path {args} {
  set index [lsearch -exact $args -to]
  if {$index < 0} {
    return [flat_set_false_path {*}$args]
  }
  set leaves {}
  set ports {}
  foreach pin [lindex $args $index+1] {
    if {[string match "*_p_Pin" $pin] && [$pin is_hierarchical]} {
      lappend ports $pin
    } else {
      lappend leaves $pin
    }
  }
  if {[llength $leaves]} {
    flat_set_false_path {*}[lreplace $args $index+1 $index+1 $leaves]
  }
  if {[llength $ports]} {
    puts "flat_timing.tcl: false path through [llength $ports] partition ports"
    flat_set_false_path {*}[lreplace $args $index $index+1 -through $ports]
  }
}

# Hold back every port delay that the constraints count from the mean clock
# arrival, and set it as a number once the trees are timed with the mode's
# case analysis, as sign-off's mean_clock_arrival gives it. This timer gives
# a reference pin no reconvergence credit, so a delay counted from one
# register's clock pin took that register's early arrival for hold and put
# the scan inputs' hold 0.8 ns short.
set held_delays {}
proc at_mean_arrival {clock} {
  return [list -clock $clock -from_mean_arrival]
}
proc port_delay {command clock side value ports} {
  $command {*}[at_mean_arrival $clock] $side $value $ports
}
proc hold_port_delay {command arguments} {
  global held_delays
  set index [lsearch -exact $arguments -from_mean_arrival]
  if {$index < 0} {
    return [flat_$command {*}$arguments]
  }
  lappend held_delays [list $command [lreplace $arguments $index $index]]
}
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  proc $command {args} "hold_port_delay $command \$args"
}

# Read the mode's constraints on the built trees, as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take a clock's early and late arrival at a register's clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> name early late] && $name eq $clock
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Average the arrivals, midway between early and late, at the top's own
# rising-edge registers, leaving out macros, clock gates and the partitions'
# registers, which sign-off times as macros
proc register_mean {clock} {
  global partitions
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    set times [clock_arrival $pin $clock]
    if {![llength $times]} continue
    set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
    incr count
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum / $count}] $count]
}

# Count each held delay from the mean, midway between early and late. The
# timer already counts a generated clock's port delays from its root, so
# only the rest of the way to the mean is added there. An output's delay is
# taken off the edge, so the mean comes off it.
set means {}
foreach delay $held_delays {
  lassign $delay command arguments
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  if {![dict exists $means $clock]} {
    set mean [register_mean $clock]
    if {![llength $mean]} {
      puts "flat_timing.tcl: $clock reaches no register of the top, so its port delays have no reference"
      exit 2
    }
    lassign $mean offset count
    set text ""
    if {[get_property [get_clocks $clock] is_generated]} {
      set root [lindex [get_property [get_clocks $clock] sources] 0]
      set times [clock_arrival $root $clock]
      if {![llength $times]} {
        puts "flat_timing.tcl: $clock has no arrival at its root [get_full_name $root]"
        exit 2
      }
      set root_mean [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
      set offset [expr {$offset - $root_mean}]
      set text [format ", %.1f ps of it at its root" $root_mean]
    }
    puts [format "flat_timing.tcl: ports of %s count from its mean arrival at %d top registers, %.1f ps%s" \
      $clock $count [lindex $mean 0] $text]
    dict set means $clock $offset
  }
  set offset [dict get $means $clock]
  set input [expr {$command eq "set_input_delay"}]
  set index 0
  foreach word $arguments {
    if {[string is double -strict $word] && [lindex $arguments $index-1] ne "-clock"} break
    incr index
  }
  set value [expr {$input ? [lindex $arguments $index] + $offset : [lindex $arguments $index] - $offset}]
  flat_$command {*}[lreplace $arguments $index $index $value]
}

# Name the worst path of a check over every path group
proc worst_path {side} {
  with_output_to_variable text {report_checks -path_delay $side -digits 1}
  set worst ""
  foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $block -> slack]} {
      puts "flat_timing.tcl: unparsed path in the $side report"
      exit 2
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set name "$start to $end"
    }
  }
  if {$worst eq ""} {
    return "not reported"
  }
  return $name
}

# Report slack and the worst paths of each check
set prefix "${mode}_$corner"
set results {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) -digits 1 > $out/${prefix}_$check.txt
  with_output_to_variable ends {report_checks -path_delay $side -group_path_count 5 -format end -digits 1}
  puts [format "  %-5s %-7s %-4s WNS %8.1f ps, TNS %10.1f ps, %d failing ends" $check $mode $corner $worst $total $failing]
  puts [string trimright $ends]
  dict set results $check [list $worst $failing]
  if {$worst < 0} {
    lappend misses [list ${check}_${mode}_$corner [format "%.1f ps, %d ends, worst %s" $worst $failing [worst_path $side]]]
  }
}

# Report the paths that cross a partition's edge, into and out of the partitions
set boundary_inputs [get_pins -quiet -filter "direction == input" [lmap partition $partitions {string cat $partition /*}]]
set boundary_outputs [get_pins -quiet -filter "direction == output" [lmap partition $partitions {string cat $partition /*}]]
if {![llength $boundary_inputs] || ![llength $boundary_outputs]} {
  puts "flat_timing.tcl: the partitions show no ports"
  exit 2
}
puts "  across the partitions' edges, $mode $corner ([llength $boundary_inputs] input and [llength $boundary_outputs] output pins):"
foreach {check side} {setup max hold min} {
  set worst {}
  foreach {direction pins} [list into $boundary_inputs out $boundary_outputs] {
    with_output_to_variable text {report_checks -path_delay $side -through $pins -format end -group_path_count 100000 \
      -slack_max 0 -digits 1}
    set failing [regexp -all -line {\(VIOLATED\)\s*$} $text]
    with_output_to_variable text {report_checks -path_delay $side -through $pins -digits 1}
    if {[string match "*No paths found*" $text]} {
      puts [format "    %-5s %-4s no constrained path" $check $direction]
      continue
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      puts "flat_timing.tcl: unparsed report of the $check paths $direction the partitions"
      exit 2
    }
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    puts [format "    %-5s %-4s worst %8.1f ps, %d failing ends, %s to %s" $check $direction $slack $failing $start $end]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      lappend misses [list boundary_${check}_${direction}_${mode}_$corner [format "%.1f ps, %d ends, worst %s to %s" \
        $slack $failing $start $end]]
    }
  }
  dict set results boundary_$check [expr {$worst eq "" ? "none" : $worst}]
}

# Report hold between the partitions' own registers, to hold against the
# partition's timing alone
set inside_starts {}
set inside_ends {}
foreach pin [all_registers -clock_pins] {
  foreach partition $partitions {
    if {[string match "$partition/*" [get_full_name $pin]]} {
      lappend inside_starts $pin
    }
  }
}
foreach pin [all_registers -data_pins] {
  foreach partition $partitions {
    if {[string match "$partition/*" [get_full_name $pin]]} {
      lappend inside_ends $pin
    }
  }
}
puts "  hold inside the partitions, $mode $corner:"
if {[llength $inside_starts] && [llength $inside_ends]} {
  with_output_to_variable inside {report_checks -path_delay min -from $inside_starts -to $inside_ends -format slack_only -digits 1}
  puts [string trimright $inside]
} else {
  puts "  no registers inside the partitions"
}

# Give the session's row of the summary
lassign [dict get $results setup] setup setup_ends
lassign [dict get $results hold] hold hold_ends
puts [format "result %-7s %-4s %9.1f %6d %9.1f %6d %9s %9s" $mode $corner $setup $setup_ends $hold $hold_ends \
  [dict get $results boundary_setup] [dict get $results boundary_hold]]

# Name each miss
if {[llength $misses]} {
  foreach miss $misses {
    puts "  miss  [join $miss]"
  }
  puts "flat_timing.tcl: $mode $corner missed [llength $misses] checks"
  exit 1
}
puts "flat_timing.tcl: $mode $corner met setup and hold"
