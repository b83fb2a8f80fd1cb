# Timing model against flat timing at the boundary

# Arguments: margin in ps, then a label, a model table and a flat table for
# each mode and corner, as model_timing.tcl writes them
set margin [lindex $argv 0]
set runs [lrange $argv 1 end]
if {![string is double -strict $margin] || ![llength $runs] || [llength $runs] % 3} {
  puts "model_compare.tcl: give the margin in ps, then a label, a model table and a flat table for each run"
  exit 2
}
puts "model_compare.tcl: slack with the model against flat slack, within $margin ps"

# Read a table into a dictionary of check, direction and register, each
# with its slack and the arrival at a top port that starts the path
proc read_table {path} {
  if {[catch {open $path} channel]} {
    puts "model_compare.tcl: cannot read $path"
    exit 2
  }
  set slacks {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(setup|hold) (in|out) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> check direction register slack arrival]
        || ![string is double -strict $slack] || ![string is double -strict $arrival]} {
      puts "model_compare.tcl: unparsed line of $path: $line"
      exit 2
    }
    dict set slacks [list $check $direction $register] [list $slack $arrival]
  }
  close $channel
  if {![dict size $slacks]} {
    puts "model_compare.tcl: $path holds no slack"
    exit 2
  }
  return $slacks
}

puts [format "%-16s %-5s %-3s %6s %10s %10s %8s  %s" run check dir points "model ps" "flat ps" "diff ps" "largest difference at"]
set misses {}
foreach {label model_table flat_table} $runs {
  set model [read_table $model_table]
  set flat [read_table $flat_table]

  # Registers seen in one read alone mean an arc that the model lacks or adds
  set unmatched {}
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $flat]]] {
    if {![dict exists $model $key] || ![dict exists $flat $key]} {
      lappend unmatched $key
    }
  }
  if {[llength $unmatched]} {
    lappend misses [list ${label}_unmatched "[llength $unmatched] registers in one read only, such as [lindex $unmatched 0]"]
  }

  foreach check {setup hold} {
    foreach direction {in out} {
      set count 0
      set largest 0.0
      set where none
      set worst_model ""
      set worst_flat ""
      set launch 0.0
      set launch_at none
      dict for {key timing} $model {
        lassign $key key_check key_direction register
        if {$key_check ne $check || $key_direction ne $direction || ![dict exists $flat $key]} continue
        lassign $timing slack arrival
        lassign [dict get $flat $key] flat_slack flat_arrival

        # Leave out how far the two reads put a top port's launch apart
        set shift [expr {$arrival - $flat_arrival}]
        if {abs($shift) > abs($launch)} {
          set launch $shift
          set launch_at $register
        }
        if {$check eq "hold"} {
          set shift [expr {-$shift}]
        }
        set difference [expr {$slack - $flat_slack + $shift}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set where $register
        }
        if {$worst_model eq "" || $slack < $worst_model} {
          set worst_model $slack
        }
        if {$worst_flat eq "" || $flat_slack < $worst_flat} {
          set worst_flat $flat_slack
        }
        incr count
      }
      if {!$count} {
        puts [format "%-16s %-5s %-3s %6d" $label $check $direction 0]
        continue
      }
      puts [format "%-16s %-5s %-3s %6d %10.1f %10.1f %+8.1f  %s" $label $check $direction $count \
        $worst_model $worst_flat $largest $where]
      if {$launch_at ne "none"} {
        puts [format "%-16s %-5s %-3s %6s launch at %s %+.1f ps in the model read, left out" $label $check $direction "" \
          $launch_at $launch]
      }
      if {abs($largest) > $margin} {
        lappend misses [list ${label}_${check}_$direction [format "%+.1f ps at %s" $largest $where]]
      }
    }
  }
}

# Name each miss
if {[llength $misses]} {
  foreach miss $misses {
    puts "  miss  [join $miss]"
  }
  puts "model_compare.tcl: [llength $misses] differences beyond $margin ps"
  exit 1
}
puts "model_compare.tcl: the model agrees with flat timing within $margin ps"
