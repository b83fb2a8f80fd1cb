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
regexp {Found (\d+) unannotated} $annotation -> unannotated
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

# Read the mode's constraints on the built trees, as sign-off does. Note that
# the port budgets then count from the mean clock arrival over the
# partitions' registers too, where the top's own timing counts its own.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report slack and the worst paths of each check
set prefix "${mode}_$corner"
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count $::env(FLAT_PATHS) -digits 1 > $out/${prefix}_$check.txt
  with_output_to_variable ends {report_checks -path_delay $side -group_path_count 5 -format end -digits 1}
  puts [format "  %-5s %-7s %-4s WNS %8.1f ps, TNS %10.1f ps, %d failing ends" $check $mode $corner $worst $total $failing]
  puts [string trimright $ends]
  if {$worst < 0} {
    lappend misses [list ${check}_${mode}_$corner [format "%.1f ps" $worst]]
  }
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

# Name each miss
if {[llength $misses]} {
  foreach miss $misses {
    puts "  miss  [join $miss]"
  }
  puts "flat_timing.tcl: $mode $corner missed [llength $misses] checks"
  exit 1
}
puts "flat_timing.tcl: $mode $corner met setup and hold"
