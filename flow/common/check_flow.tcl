# Flow result gate

# Run in the layout tool with GATE_ODB (the last stage's database),
# GATE_SLOW_LIBS, GATE_FAST_LIBS, GATE_DRC (the router's report, or empty
# before detailed routing), GATE_PENDING and GATE_NAME. Each check prints
# one line. A miss fails the run unless signoff/pending lists the key that
# the line names.
#
# With GATE_CORNER (slow or fast) the session loads that corner alone and
# judges setup and hold there, and with GATE_SDC it reads that
# constraints file after the parasitics, as sign-off's sessions do, in place
# of the stage's written constraints. GATE_MODE names that file's mode in the
# pending keys of modes other than the flow's own.
set name $::env(GATE_NAME)
set odb $::env(GATE_ODB)
set stage [file rootname $odb]
set corners [expr {[info exists ::env(GATE_CORNER)] ? $::env(GATE_CORNER) : {slow fast}}]
set own_sdc [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : ""}]
puts "check_flow: $name, $odb, corners $corners"

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(GATE_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the constraints, and count names that match nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set text [sta::redirect_string_end]
  set ::unmatched [regexp -all -line {(not found|matches nothing|no objects)} $text]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$own_sdc eq ""} {
  read_constraints $stage.sdc
} elseif {[llength $corners] == 1} {
  set ::one_corner_session 1
  set ::env(SIGNOFF_ROLE) $corners
  puts "check_flow: constraints $own_sdc"
} else {
  puts "check_flow: GATE_SDC needs GATE_CORNER, since the port budgets count from one corner's clock arrival"
  exit 1
}
set routed_stage [file exists $::env(GATE_DRC)]
# Leave out this gate's own extraction of an earlier run, which may no
# longer match the database
set spef_files [lsearch -all -inline -not [glob -nocomplain $stage*.spef] *.gate.spef]
set extraction_fault ""
if {[llength $spef_files]} {
  foreach corner $corners {
    set file [lsearch -inline -glob $spef_files *$corner*]
    if {$file eq ""} {
      set file [lindex $spef_files 0]
    }
    read_spef -corner $corner $file
  }
  set parasitics "extracted by the flow"
} elseif {$routed_stage} {
  # Extract once and give both corners the same wires; extraction in a
  # session of two corners annotates only one of them
  set spef $stage.gate.spef
  if {[catch {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  } message]} {
    set extraction_fault $message
    estimate_parasitics -placement
    set parasitics "estimated from placement, since extraction failed"
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set parasitics extracted
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Take a clock's arrival at a pin, midway between early and late
proc clock_midpoint {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> name early late] && $name eq $clock
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Give each port delay of GATE_SDC as a number from the mean clock arrival
# at the top's registers, as sign-off's sessions count the budgets. A delay
# counted from a reference register gets no common-path credit in this
# timer, so shift hold at top B's scan_in ports read about 900 ps short
# along the delay line on run t38. The timer counts a generated clock's
# delays from its root, so only the rest of the way to the mean is added
# there, once the whole file has set the stagger taps.
if {$own_sdc ne ""} {
  set held_delays {}
  proc port_delay {command clock side value ports} {
    if {[get_property [get_clocks $clock] is_generated]} {
      lappend ::held_delays [list $command $clock $side $value $ports]
      return
    }
    set mean [mean_clock_arrival $clock]
    $command -clock $clock $side [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}] $ports
  }
  read_constraints $own_sdc

  # Set the held delays from each generated clock's root on
  set root_offsets {}
  foreach delay $held_delays {
    lassign $delay command clock side value ports
    if {![dict exists $root_offsets $clock]} {
      set mean [mean_clock_arrival $clock]
      set root [lindex [get_property [get_clocks $clock] sources] 0]
      set root_arrival [clock_midpoint $clock $root]
      if {$root_arrival eq "" || $mean == 0.0} {
        puts "check_flow: $clock has no arrival at its root [get_full_name $root] or at the top's registers"
        exit 1
      }
      set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      dict set root_offsets $clock [expr {$mean - ($root_arrival - $rise)}]
      puts [format "check_flow: ports of %s count from its mean arrival, %.1f ps, %.1f ps of it at its root" \
        $clock $mean [expr {$root_arrival - $rise}]]
    }
    set offset [dict get $root_offsets $clock]
    $command -clock $clock $side [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}] $ports
  }
}

# Pending keys of the project's own scripts
set pending {}
if {[file exists $::env(GATE_PENDING)]} {
  set channel [open $::env(GATE_PENDING)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
set misses 0
set ::mode_key [expr {[info exists ::env(GATE_MODE)] && $::env(GATE_MODE) ne "flow" ? "$::env(GATE_MODE)-" : ""}]
proc gate {check ok text} {
  set key "$::name-flow-$::mode_key$check"
  if {$ok} {
    puts [format "  ok       %-14s %s" $check $text]
  } elseif {$key in $::pending} {
    puts [format "  pending  %-14s %s (listed as %s)" $check $text $key]
  } else {
    puts [format "  miss     %-14s %s (not listed as %s)" $check $text $key]
    incr ::misses
  }
}

gate sdc [expr {!$::unmatched}] "$::unmatched constraints that match nothing"

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
set bounded 0
if {[regexp {Warning: There (?:is|are) \d+ unconstrained endpoints?\.?\s*\n(.*)} $setup_text -> listed]} {
  foreach endpoint [split [string trim $listed] "\n"] {
    set endpoint [string trim $endpoint]
    if {$endpoint eq "" || [string match "Warning*" $endpoint]} continue
    # An asynchronous input bounded by set_max_delay has no clock, yet it is
    # constrained, as sign-off counts it
    sta::redirect_string_begin
    report_checks -to [get_pins $endpoint] -path_delay max
    set report [sta::redirect_string_end]
    if {[string match "*max_delay*" $report]} {
      incr bounded
    } else {
      incr unconstrained
    }
  }
}
gate constrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints, $bounded more bounded by a maximum delay"

# Supply: every supply pin of every instance on a supply net
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
gate supply [expr {$loose == 0}] "$loose supply pins on no net"

# Routing: no signal net left without wires, no router violation, and
# wires that extraction can read
if {$routed_stage} {
  gate extraction [expr {$extraction_fault eq ""}] "parasitics $parasitics"
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  gate routed [expr {$unrouted == 0}] "$unrouted signal nets without wires"
  set channel [open $::env(GATE_DRC)]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  gate drc [expr {$violations == 0}] "$violations router violations"
} else {
  puts "  --       routed         not judged: the layout is not routed yet"
}

# Slack: setup at the slow corner and hold at the fast one, or both where
# one corner is loaded
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return "no path"
  }
  return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
if {"slow" in $corners || [llength $corners] == 1} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  gate setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps (%s), %s" $setup $parasitics [worst_path max]]
}
if {"fast" in $corners || [llength $corners] == 1} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  gate hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps (%s), %s" $hold $parasitics [worst_path min]]
}

puts "check_flow: $misses missed"
if {$misses} {
  exit 1
}
