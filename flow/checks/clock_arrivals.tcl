# Mean clock arrival by register group, against the port budgets' reference

# The top's registers only, as sign-off counts them with the partitions as
# timing views; flow/checks/clock_table.tcl gives the partitions' registers
# from flat timing.

# Inputs of one mode and corner, as sign-off times the top: its database,
# parasitics, libraries with the partitions' timing views, and constraints
foreach name {ARRIVAL_ODB ARRIVAL_SPEF ARRIVAL_LIBS ARRIVAL_SDC ARRIVAL_MODE ARRIVAL_ROLE ARRIVAL_HELPER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_arrivals.tcl: $name is not set"
    exit 2
  }
}
set mode $::env(ARRIVAL_MODE)
set role $::env(ARRIVAL_ROLE)
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)

# The parasitics name hierarchical cells with their own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ARRIVAL_SPEF)] 1]
read_spef $::env(ARRIVAL_SPEF)
sta::set_path_divider /

# The budgets' helper, then the mode's constraints on the built tree
source $::env(ARRIVAL_HELPER)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $role
read_sdc $::env(ARRIVAL_SDC)

# Register groups: the streams' port registers by name, the rest by the
# hub multiplexer that clocks them
set port_patterns {
  input_ports  {^u_input\.(g_port_slice\[\d+\]\.u_port_bits\.|u_port_kind\.|ready_q|port_valid)}
  output_ports {^u_output\.u_(pp|ex)_port\.(u_port/|u_spare/|port_valid_q|port_last|spare_valid|spare_last)}
}
set block [ord::get_db_block]
set net_group {}
proc hub_group {iterm} {
  global net_group
  set path {}
  set group deep
  for {set step 0} {$step < 60} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set group open
      break
    }
    set name [$net getName]
    if {[dict exists $net_group $name]} {
      set group [dict get $net_group $name]
      break
    }
    lappend path $name
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set group port
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_hub\.u_clock_(\w+)\.u_join$} [$inst getName] -> group]} {
      break
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      set group [[$inst getMaster] getName]
      break
    }
    set iterm $next
  }
  foreach name $path {
    dict set net_group $name $group
  }
  return $group
}

# Arrivals as the helper measures them, midway between early and late
set found {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {![dict size $means]} continue
  set reference [lindex [at_mean_arrival $name] end]
  set reference_time ""
  set sums {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    set label [get_full_name $pin]
    if {$pin eq $reference} {
      set reference_time $time
    }
    set group ""
    foreach {port pattern} $port_patterns {
      if {[regexp $pattern $label]} {
        set group $port
      }
    }
    if {$group eq ""} {
      set group [hub_group [sta::sta_to_db_pin $pin]]
    }
    dict lappend sums $group $time
    dict lappend sums all $time
  }
  if {$reference_time eq ""} {
    puts "clock_arrivals.tcl: the reference pin of $name is not among its registers"
    exit 2
  }
  set mean [lindex [dict values $means] 0]
  puts [format "reference %-8s %-5s %-12s mean %7.1f ps, reference %7.1f ps at %s" $mode $role $name \
    [expr {$mean * 1e12}] [expr {$reference_time * 1e12}] [get_full_name $reference]]
  foreach group [lsort [dict keys $sums]] {
    set times [dict get $sums $group]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "group %-8s %-5s %-12s %-18s %6d %7.1f %7.1f %7.1f %+7.1f" $mode $role $name $group [llength $times] \
      [expr {$group_mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {($group_mean - $reference_time) * 1e12}]]
  }
}

puts "clock_arrivals.tcl: $mode $role done"
