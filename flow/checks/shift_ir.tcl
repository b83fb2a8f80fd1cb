# Static IR drop of the shift workload

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set activity $::env(IR_ACTIVITY)
puts "shift_ir.tcl: $level level, supply $supply V, register outputs at $activity transitions a test clock period"
foreach file [concat $::env(IR_LIBS) $::env(IR_ODB) $::env(IR_SDC) [string trim $::env(IR_SPEF)]] {
  if {![file readable $file]} {
    puts "shift_ir.tcl: cannot read $file"
    exit 2
  }
}
file mkdir $out

# Read the total of a power report, in watts
proc total_power {args} {
  with_output_to_variable text {report_power -format json -digits 6 {*}$args}
  if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text -> watts]} {
    error "no total in the power report"
  }
  return $watts
}

# Analyze the grid of a supply net and read its worst drop, in volts
proc worst_drop {net args} {
  global out
  with_output_to_variable text {analyze_power_grid -net $net {*}$args -voltage_file $out/${net}_voltage.csv \
    -error_file $out/${net}_grid.txt}
  puts [string trimright $text]
  if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $text -> volts]} {
    error "no worst drop in the grid report of $net"
  }
  return $volts
}

# Read the layout at the typical corner, as the integrate workload's IR is judged
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)

# Refuse cells whose supply pins reach no supply net, since they would draw
# nothing
set misses {}
set floating {}
set instances 0
foreach instance [[ord::get_db_block] getInsts] {
  incr instances
  foreach iterm [$instance getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      dict set floating [$instance getName] 1
    }
  }
}
puts "shift_ir.tcl: [expr {$instances - [dict size $floating]}] of $instances instances have every supply pin on a supply net"
if {[dict size $floating]} {
  puts "shift_ir.tcl: [dict size $floating] cells have a supply pin on no supply net, such as\
    [join [lrange [dict keys $floating] 0 4] {, }]"
  lappend misses "supply_pins [dict size $floating] cells"
}

# Count the latches among them
set latches [all_registers -cells -level_sensitive]
set loose [lmap latch $latches {
  expr {[dict exists $floating [get_full_name $latch]] ? [get_full_name $latch] : [continue]}
}]
puts "shift_ir.tcl: [expr {[llength $latches] - [llength $loose]}] of [llength $latches] latches have every supply pin\
  on a supply net[expr {[llength $loose] ? ", not [join $loose {, }]" : ""}]"

# Read the extracted wires, or estimate them before routing
if {[string trim $::env(IR_SPEF)] ne ""} {
  read_spef $::env(IR_SPEF)
  puts "shift_ir.tcl: parasitics from $::env(IR_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "shift_ir.tcl: no routing, so parasitics are estimated from the placement"
}

# Clock shift mode as sign-off does
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# Toggle half the registers each test clock cycle. The logic behind them
# takes the activity that propagates from there.
set test_clock scan_clk
if {![llength [get_clocks -quiet $test_clock]]} {
  puts "shift_ir.tcl: the shift constraints define no scan_clk"
  exit 2
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![sta::is_clock $pin]} {
    incr unclocked
  }
}
if {$unclocked} {
  puts "shift_ir.tcl: $unclocked registers have no test clock, so their power would be left out"
  exit 2
}
set_power_activity -input -activity $activity -clock $test_clock
set_power_activity -pins [all_registers -output_pins] -activity $activity -clock $test_clock
report_power > $out/power.txt
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

if {$level eq "partition"} {
  set power [total_power]

  # Feed the grid on every node of its top layer, the M6 straps that the top
  # joins from above
  set drops {}
  foreach net {VDD VSS} {
    dict set drops $net [worst_drop $net -source_type FULL]
  }

  set result [open $out/partition.txt w]
  puts $result "power_w $power"
  dict for {net volts} $drops {
    puts $result "drop_${net}_v $volts"
  }
  close $result
  puts [format "shift_ir.tcl: partition %.2f mW, worst drop VDD %.2f mV, VSS %.2f mV at 1.0 x, in %s" \
    [expr {$power * 1e3}] [expr {[dict get $drops VDD] * 1e3}] [expr {[dict get $drops VSS] * 1e3}] $out/partition.txt]
  foreach miss $misses {
    puts "  miss  $miss"
  }
  exit [expr {[llength $misses] > 0}]
}

# Give each partition instance its own level's power
set partition_file $::env(IR_PARTITION_RESULT)
if {[catch {open $partition_file} channel]} {
  puts "shift_ir.tcl: cannot read the partition's result $partition_file"
  exit 2
}
set partition [dict create {*}[read $channel]]
close $channel
foreach key {power_w drop_VDD_v drop_VSS_v} {
  if {![dict exists $partition $key] || ![string is double -strict [dict get $partition $key]]} {
    puts "shift_ir.tcl: $partition_file gives no $key"
    exit 2
  }
}
set partition_power [dict get $partition power_w]
set own_power [total_power]
set instances [get_cells -quiet -filter "ref_name == $::env(IR_PARTITION)" *]
if {![llength $instances]} {
  puts "shift_ir.tcl: the top holds no $::env(IR_PARTITION)"
  exit 2
}
foreach instance $instances {
  set_pdnsim_inst_power -inst [get_full_name $instance] -power $partition_power
}
set top_power [expr {$own_power + [llength $instances] * $partition_power}]

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
foreach {layer resistance} $::env(IR_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}

# Feed each net at its bumps. Each feed point stands for 5 um of strap under a
# 25 um pad.
set bumps_file $::env(IR_BUMPS)
if {[catch {open $bumps_file} channel]} {
  puts "shift_ir.tcl: cannot read $bumps_file"
  exit 2
}
set bumps [split [read $channel] "\n"]
close $channel
set drops {}
foreach {net volts} [list VDD $supply VSS 0] {
  set points {}
  set inside 0
  foreach line $bumps {
    if {[regexp "^sources\\.$net\\s*=\\s*\\\[" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\]} $line]} {
      break
    } elseif {$inside && [regexp {^\s*\["M9",\s*([0-9.]+),\s*([0-9.]+)\],?\s*$} $line -> x y]} {
      lappend points $x $y
    } elseif {$inside && [string trim $line] ne ""} {
      puts "shift_ir.tcl: unparsed line of $bumps_file: $line"
      exit 2
    }
  }
  if {![llength $points]} {
    puts "shift_ir.tcl: $bumps_file gives no M9 point of $net"
    exit 2
  }
  set sources [open $out/$net.vsrc w]
  foreach {x y} $points {
    puts $sources "$x, $y, 5, $volts"
  }
  close $sources
  puts "shift_ir.tcl: $net fed at [expr {[llength $points] / 2}] points"
  dict set drops $net [worst_drop $net -vsrc $out/$net.vsrc]
}

# Add the two levels' drops, and scale them to the workload's margin
set scale $::env(IR_SCALE)
set limit [expr {$::env(IR_LIMIT_PCT) / 100.0 * $supply}]
puts [format "%-10s %12s %10s %10s" level "power (mW)" "VDD (mV)" "VSS (mV)"]
puts [format "%-10s %12.2f %10.2f %10.2f" partition [expr {$partition_power * 1e3}] \
  [expr {[dict get $partition drop_VDD_v] * 1e3}] [expr {[dict get $partition drop_VSS_v] * 1e3}]]
puts [format "%-10s %12.2f %10.2f %10.2f" top [expr {$top_power * 1e3}] \
  [expr {[dict get $drops VDD] * 1e3}] [expr {[dict get $drops VSS] * 1e3}]]
puts [format "top's own cells %.2f mW, %d partitions at %.2f mW each" [expr {$own_power * 1e3}] \
  [llength $instances] [expr {$partition_power * 1e3}]]
foreach net {VDD VSS} {
  set sum [expr {[dict get $partition drop_${net}_v] + [dict get $drops $net]}]
  set scaled [expr {$scale * $sum}]
  puts [format "%s: %.2f mV at 1.0 x, %.2f mV (%.2f%%) at %.2f x, limit %.2f mV (%s%%)" $net [expr {$sum * 1e3}] \
    [expr {$scaled * 1e3}] [expr {100.0 * $scaled / $supply}] $scale [expr {$limit * 1e3}] $::env(IR_LIMIT_PCT)]
  if {$scaled > $limit} {
    lappend misses [format "ir_%s %.2f%%" $net [expr {100.0 * $scaled / $supply}]]
  }
}

# Name each miss
if {[llength $misses]} {
  foreach miss $misses {
    puts "  miss  $miss"
  }
  puts "shift_ir.tcl: the shift workload missed [llength $misses] targets"
  exit 1
}
puts "shift_ir.tcl: the shift workload's drop is within the limit on both nets"
