# Clock window of the listed port registers

foreach name {WINDOW_LIBS WINDOW_TOP WINDOW_NETLIST WINDOW_SPEF WINDOW_SDC WINDOW_MODE WINDOW_CORNER \
    WINDOW_CLOCK WINDOW_CONFIG WINDOW_PCT WINDOW_FLOOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_window.tcl: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(WINDOW_LIBS) $::env(WINDOW_NETLIST) $::env(WINDOW_SPEF) $::env(WINDOW_SDC) \
    $::env(WINDOW_CONFIG)] {
  if {![file readable $file]} {
    puts "port_window.tcl: cannot read $file"
    exit 2
  }
}
set mode $::env(WINDOW_MODE)
set corner $::env(WINDOW_CORNER)
set clock $::env(WINDOW_CLOCK)
puts "port_window.tcl: mode $mode, corner $corner, clock $clock, registers of $::env(WINDOW_CONFIG)"

# Take the registers of every [[timing.offset]] entry
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    entries = tomllib.load(file).get("timing", {}).get("offset", [])
for entry in entries:
    names = entry["name"]
    for name in [names] if isinstance(names, str) else names:
        print(name)
}
if {[catch {exec python3 -B -c $reader $::env(WINDOW_CONFIG)} text]} {
  puts "port_window.tcl: cannot read the offsets of $::env(WINDOW_CONFIG): $text"
  exit 2
}
set listed [split [string trim $text] "\n"]
if {$text eq ""} {
  puts "port_window.tcl: $::env(WINDOW_CONFIG) lists no \[\[timing.offset\]\] register"
  exit 2
}
puts "port_window.tcl: [llength $listed] registers listed under \[\[timing.offset\]\]"

# Read the top with its partitions and memories as Liberty cells, as sign-off times it
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WINDOW_NETLIST)
link_design $::env(WINDOW_TOP)
read_spef $::env(WINDOW_SPEF)

# Read the mode's constraints on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

# Take the clock's arrival at a pin, midway between early and late
proc clock_midpoint {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> name early late] && $name eq $clock
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Mean and window as sign-off's clocks check takes them: the budget
# helper's mean over the top's registers, and a share of the period with a
# floor
set mean [mean_clock_arrival $clock]
set period [get_property [get_clocks $clock] period]
set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
set window [expr {max($::env(WINDOW_PCT) / 100.0 * $period, $::env(WINDOW_FLOOR))}]
puts [format "port_window.tcl: mean arrival of %s %.1f ps, window %.1f ps each way (%s%% of %.1f ps, at least %s ps)" \
  $clock $mean $window $::env(WINDOW_PCT) $period $::env(WINDOW_FLOOR)]
if {$mean == 0.0} {
  puts "port_window.tcl: $clock reaches no register of the top"
  exit 2
}

# Find each listed register's clock pin by its instance name, which the
# timer gives with its dividers and brackets escaped
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $pin
}
set rows {}
foreach name $listed {
  if {![dict exists $clock_pins $name]} {
    puts "port_window.tcl: $name is no register of $::env(WINDOW_TOP)"
    exit 2
  }
  set arrival [clock_midpoint $clock [dict get $clock_pins $name]]
  if {$arrival eq ""} {
    puts "port_window.tcl: $clock does not reach $name"
    exit 2
  }
  lappend rows [list [expr {$arrival - $rise - $mean}] $name]
}

# Report each register from the earliest, and name those outside
set misses {}
puts [format "  %9s  %s" "from mean" register]
foreach row [lsort -real -index 0 $rows] {
  lassign $row offset name
  puts [format "  %+9.1f  %s" $offset $name]
  if {abs($offset) > $window} {
    lappend misses [format "window_%s_%s %s at %+.1f ps from the mean, outside %.1f ps" $mode $corner $name $offset $window]
  }
}
set offsets [lmap row $rows { lindex $row 0 }]
puts [format "port_window.tcl: %s %s: %d registers from %+.1f to %+.1f ps of the mean, %d outside %.1f ps" \
  $mode $corner [llength $rows] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  [llength $misses] $window]
foreach miss $misses {
  puts "  miss  $miss"
}
if {[llength $misses]} {
  exit 1
}
