# Mean clock arrival by register group, flat across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
puts "clock_table.tcl: mode $mode, corner $corner, constraints $sdc"
if {![file readable $sdc]} {
  puts "clock_table.tcl: cannot read $sdc"
  exit 2
}
file mkdir $out
source [file join [file dirname [info script]] read_flat.tcl]

# Read the mode's constraints on the built trees, with every port delay from
# the clock's root, since only the clocks' arrivals are read here
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
proc port_delay {command clock side value ports} {
  $command -clock $clock $side $value $ports
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Port registers of the streams, by name
set port_patterns {
  input_ports  {^u_input\.(g_port_slice\[\d+\]\.u_port_bits\.|u_port_kind\.|ready_q|port_valid)}
  output_ports {^u_output\.u_(pp|ex)_port\.(u_port/|u_spare/|port_valid_q|port_last|spare_valid|spare_last)}
}

# Name the hub multiplexer behind a clock pin, through buffers and inverters
set net_group {}
proc hub_group {pin} {
  global net_group
  set path {}
  for {set step 0} {$step < 40} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return none
    }
    set name [get_full_name $net]
    if {[dict exists $net_group $name]} {
      set group [dict get $net_group $name]
      break
    }
    lappend path $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set group port
      break
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {[regexp {^u_hub\.u_clock_(\w+)\.u_join$} [get_full_name $cell] -> group]} {
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set gate [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $gate]} {
      set inputs $gate
    }
    if {[llength $inputs] != 1} {
      set group [get_property $cell ref_name]
      break
    }
    set pin [lindex $inputs 0]
  }
  if {$step >= 40} {
    set group deep
  }
  foreach name $path {
    dict set net_group $name $group
  }
  return $group
}

# Early and late arrival of each clock at a pin
proc clock_arrivals {pin} {
  with_output_to_variable text {report_arrival $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> name early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      dict set found $name [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Sort every rising-edge register into its group and take its arrivals
set sums {}
set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} continue
  set top [lindex [split $name /] 0]
  if {$top in $partitions} {
    set group $top
  } else {
    set group ""
    foreach {label pattern} $port_patterns {
      if {[regexp $pattern $name]} {
        set group $label
      }
    }
    if {$group eq ""} {
      set group [hub_group $pin]
    }
  }
  dict for {clock time} [clock_arrivals $pin] {
    dict lappend sums "$clock $group" $time
    if {$top ni $partitions} {
      dict lappend sums "$clock top" $time
      lappend rows [list $clock $name $time]
    }
  }
}

# The top register nearest the mean of the top's registers, as the port
# delays' reference
set references {}
foreach key [dict keys $sums "* top"] {
  set clock [lindex $key 0]
  set times [dict get $sums $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set best ""
  foreach row $rows {
    lassign $row row_clock name time
    if {$row_clock ne $clock} continue
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $name $time]
    }
  }
  dict set references $clock [lindex $best 2]
  puts [format "reference %-8s %-8s %-12s %8.1f %s" $mode $corner $clock [lindex $best 2] [lindex $best 1]]
}

# One row per clock and group: count, mean, spread, and mean less the reference
foreach key [lsort [dict keys $sums]] {
  lassign $key clock group
  set times [dict get $sums $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set offset [expr {[dict exists $references $clock] ? $mean - [dict get $references $clock] : "nan"}]
  puts [format "group %-8s %-6s %-12s %-12s %6d %8.1f %8.1f %8.1f %8.1f" $mode $corner $clock $group \
    [llength $times] $mean $low $high $offset]
}
puts "clock_table.tcl: $mode $corner done"
