# Slack at the partition boundary

set read $::env(MODEL_READ)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set sdc $::env(MODEL_SDC)
set top $::env(MODEL_TOP)
set partition $::env(MODEL_PARTITION)
set table $::env(MODEL_TABLE)
puts "model_timing.tcl: $read read, mode $mode, corner $corner"
if {$read ni {model flat}} {
  puts "model_timing.tcl: MODEL_READ must be model or flat, not $read"
  exit 2
}

# Refuse to start without every input
set inputs [concat $::env(MODEL_LIBS) $sdc $::env(MODEL_TOP_NETLIST) $::env(MODEL_TOP_SPEF)]
if {$read eq "model"} {
  lappend inputs $::env(MODEL_VIEW)
} else {
  lappend inputs $::env(MODEL_PARTITION_NETLIST) $::env(MODEL_PARTITION_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "model_timing.tcl: cannot read $file"
    exit 2
  }
}

# Link the top, with the partition as its timing model or as its netlist
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
if {$read eq "model"} {
  read_liberty $::env(MODEL_VIEW)
} else {
  read_verilog $::env(MODEL_PARTITION_NETLIST)
}
read_verilog $::env(MODEL_TOP_NETLIST)
link_design $top

set instances [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $instances]} {
  puts "model_timing.tcl: $top holds no instance of $partition"
  exit 2
}
puts "model_timing.tcl: [llength $instances] instances of $partition, [llength [get_cells -hierarchical *]] cells"

# Read the top's parasitics, and in the flat read each instance's own
read_spef $::env(MODEL_TOP_SPEF)
if {$read eq "flat"} {
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(MODEL_PARTITION_SPEF)
  }
}

# Refuse a driver without parasitics, unless it is a tie cell or drives nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set cell {}
  if {[llength $pin]} {
    set cell [get_cells -of_objects $pin]
  } else {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    puts "model_timing.tcl: unparsed line of the annotation report: $line"
    exit 2
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {![llength $loads] || ([llength $cell] && [string match "TIE*" [get_property $cell ref_name]])} continue
  lappend bare $name
}
if {[llength $bare]} {
  puts "model_timing.tcl: [llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
  exit 2
}
puts "model_timing.tcl: every driver with loads has parasitics"

# In the flat read a partition pin is hierarchical and ends no path, so an
# exception that ends there is applied through it instead
if {$read eq "flat"} {
  rename set_false_path model_set_false_path
  proc set_false_path {args} {
    set index [lsearch -exact $args -to]
    if {$index < 0} {
      return [model_set_false_path {*}$args]
    }
    set leaves {}
    set boundary {}
    foreach pin [lindex $args $index+1] {
      if {[string match "*_p_Pin" $pin] && [$pin is_hierarchical]} {
        lappend boundary $pin
      } else {
        lappend leaves $pin
      }
    }
    if {[llength $leaves]} {
      model_set_false_path {*}[lreplace $args $index+1 $index+1 $leaves]
    }
    if {[llength $boundary]} {
      model_set_false_path {*}[lreplace $args $index $index+1 -through $boundary]
    }
  }
}

# Read the mode's constraints on the built trees, as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Collect the boundary pins of every instance
set inputs {}
set outputs {}
foreach instance $instances {
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
}
puts "model_timing.tcl: [llength $inputs] input and [llength $outputs] output pins at the boundary"

# Write the worst slack of the paths across the boundary, by the top
# register that launches into a partition and by the one that captures from
# it. Both exist in either read, where the partition's own registers do not.
# A path from a top port starts at its input delay's reference pin, which the
# port budget picks among the registers that the read can see, and only the
# flat read sees the partition's. The port's arrival is therefore written
# beside the slack, so that the comparison can leave out that choice.
proc boundary_slacks {through side key} {
  set ranked {}
  set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 8 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend ranked [list [get_property $path slack] $path]
  }

  # Take the worst path of each register first, and read a port's arrival
  # from that path alone, because the timer refuses path points after about
  # a thousand reads in one session
  set slacks {}
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry slack path
    set pin [get_property $path $key]
    set name [get_full_name $pin]
    if {[dict exists $slacks $name]} continue
    set arrival 0.0
    if {$key eq "startpoint" && [$pin is_top_level_port]} {
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
    }
    dict set slacks $name [list $slack $arrival]
  }
  return $slacks
}

set channel [open $table w]
puts $channel "# $read read, mode $mode, corner $corner: slack, and arrival at a top port, in ps"
foreach {check side} {setup max hold min} {
  foreach {direction through key} [list in $inputs startpoint out $outputs endpoint] {
    if {![llength $through]} continue
    set slacks [boundary_slacks $through $side $key]
    dict for {name timing} $slacks {
      puts $channel [format "%s %s %s %.2f %.2f" $check $direction $name {*}$timing]
    }
    set worst none
    if {[dict size $slacks]} {
      set worst [format "%.1f ps" [tcl::mathfunc::min {*}[lmap timing [dict values $slacks] {lindex $timing 0}]]]
    }
    puts [format "  %-5s %-3s %5d registers, worst %s" $check $direction [dict size $slacks] $worst]
  }
}
close $channel
puts "model_timing.tcl: wrote $table"
