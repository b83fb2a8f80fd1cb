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

  # Map the shift current onto the pieces of the supply pins. Each cell draws
  # from the straps of each net that it spans, or the nearest one, and from
  # their pieces over it in proportion to its width.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corner [sta::cmd_corner]
  set cell_currents {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set current [expr {[lindex [sta::instance_power [sta::sta_to_db_inst [get_cells [$inst getName]]] $corner] 3] / $supply}]
    lappend cell_currents [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $current]
  }
  set map [open $out/shift_map.csv w]
  puts $map "net,pin,x_min_um,y_min_um,x_max_um,y_max_um,current_ma"
  foreach net {VDD VSS} {
    set straps [dict create]
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend straps [expr {([$box yMin] + [$box yMax]) / 2}] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
        }
      }
    }
    set centres [lsort -integer [dict keys $straps]]
    if {![llength $centres]} {
      puts "shift_ir.tcl: $net has no pin shapes to map the current onto"
      exit 2
    }
    set pieces [dict create]
    set piece_currents [dict create]
    foreach centre $centres {
      dict set pieces $centre [lsort -integer -index 0 [dict get $straps $centre]]
      dict set piece_currents $centre [lrepeat [llength [dict get $pieces $centre]] 0.0]
    }
    foreach cell $cell_currents {
      lassign $cell x_min y_min x_max y_max current
      set first [expr {[lsearch -integer -sorted -bisect $centres [expr {$y_min - 1}]] + 1}]
      set last [lsearch -integer -sorted -bisect $centres $y_max]
      if {$first > $last} {
        set y [expr {($y_min + $y_max) / 2}]
        set first [lsearch -integer -sorted -bisect $centres $y]
        if {$first < 0 || ($first < [llength $centres] - 1
            && [lindex $centres [expr {$first + 1}]] - $y < $y - [lindex $centres $first])} {
          incr first
        }
        set last $first
      }
      set share [expr {$current / ($last - $first + 1) / ($x_max - $x_min)}]
      foreach centre [lrange $centres $first $last] {
        set row [dict get $piece_currents $centre]
        set slot 0
        foreach piece [dict get $pieces $centre] {
          set overlap [expr {min($x_max, [lindex $piece 2]) - max($x_min, [lindex $piece 0])}]
          if {$overlap > 0} {
            lset row $slot [expr {[lindex $row $slot] + $share * $overlap}]
          }
          incr slot
        }
        dict set piece_currents $centre $row
      }
    }
    set mapped [tcl::mathop::+ {*}[concat {*}[dict values $piece_currents]]]
    set drawn [expr {$power / $supply}]
    puts [format "shift_ir.tcl: %s %.2f mA of the partition's %.2f mA mapped onto %d pieces" $net \
      [expr {$mapped * 1e3}] [expr {$drawn * 1e3}] [llength [concat {*}[dict values $pieces]]]]
    if {abs($mapped - $drawn) > 0.01 * $drawn} {
      puts "shift_ir.tcl: the shift map of $net misses more than 1% of the current"
      exit 2
    }
    foreach centre $centres {
      foreach piece [dict get $pieces $centre] current [dict get $piece_currents $centre] {
        lassign $piece x_min y_min x_max y_max pin
        puts $map [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.6f" $net $pin [expr {double($x_min) / $dbu}] \
          [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}] [expr {$current * 1e3}]]
      }
    }
  }
  close $map
  puts "shift_ir.tcl: shift current of every supply pin piece in $out/shift_map.csv"

  set result [open $out/partition.txt w]
  puts $result "power_w $power"
  dict for {net volts} $drops {
    puts $result "drop_${net}_v $volts"
  }
  puts $result "shift_map [file normalize $out/shift_map.csv]"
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

# Read the partition's shift map, one line a piece of its supply pins
if {![dict exists $partition shift_map] || [catch {open [dict get $partition shift_map]} channel]} {
  puts "shift_ir.tcl: $partition_file names no readable shift map"
  exit 2
}
gets $channel header
set shift_pieces [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
    puts "shift_ir.tcl: unparsed line of the shift map: $line"
    exit 2
  }
  lassign $fields net pin x_min y_min x_max y_max current
  dict lappend shift_pieces $net [list {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * 1000)}}] $current]
}
close $channel

# Feed each partition where its shift map draws the current. The solver
# splits an instance's power evenly over its supply pins, and the abstract
# groups the pieces by the functional map, so each partition is swapped for
# a copy of the abstract whose pins take the pieces in columns of equal shift
# current. The copy has the same pins, and stays in this session.
set master [[sta::sta_to_db_inst [lindex $instances 0]] getMaster]
set master_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set groups [dict create]

# Share each net's pieces out over its pins, in columns of equal current
dict for {net pieces} $shift_pieces {
  set names [lsort -dictionary [lmap mterm [$master getMTerms] {
    expr {[regexp "^${net}(_\\d+)?\$" [$mterm getName]] && [$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]}
  }]]
  set shapes {}
  foreach name $names {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {round($value * 1000.0 / $master_dbu)}
        }]
      }
    }
  }
  if {[lsort $shapes] ne [lsort [lmap piece $pieces {lrange $piece 0 3}]]} {
    puts "shift_ir.tcl: the shift map's $net pieces are not the supply pins of [$master getName]"
    exit 2
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $pieces]]
  set total [tcl::mathop::+ {*}[lmap piece $ordered {lindex $piece 4}]]
  set pins [llength $names]
  set sums [lrepeat $pins 0.0]
  set running 0.0
  set share 0
  set held 0
  for {set index 0} {$index < [llength $ordered]} {incr index} {
    lassign [lindex $ordered $index] x_min y_min x_max y_max current
    if {$held && $share < $pins - 1} {
      set target [expr {int(($running + $current / 2) / $total * $pins)}]
      if {$target > $share || [llength $ordered] - $index <= $pins - 1 - $share} {
        incr share
        set held 0
      }
    }
    dict lappend groups [lindex $names $share] [list $x_min $y_min $x_max $y_max]
    lset sums $share [expr {[lindex $sums $share] + $current}]
    set running [expr {$running + $current}]
    incr held
  }
  puts [format "shift_ir.tcl: %s of %s, %.2f mA over %d pieces, %d pins of %.2f to %.2f mA" $net [$master getName] \
    $total [llength $ordered] $pins [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums]]
}

# Write the copy and swap it in
set lef [open $out/shift_abstract.lef w]
set copy [$master getName]_shift
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
puts $lef "MACRO $copy\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double([$master getWidth]) / $master_dbu}] [expr {double([$master getHeight]) / $master_dbu}]]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  puts $lef "  PIN $name\n    DIRECTION [$mterm getIoType] ;\n    USE [$mterm getSigType] ;\n    PORT"
  if {[dict exists $groups $name]} {
    puts $lef "      LAYER M6 ;"
    foreach piece [dict get $groups $name] {
      puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $piece {expr {$value / 1000.0}}]]
    }
  } else {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $lef [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" [[$box getTechLayer] getName] \
          {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $master_dbu}}]]
      }
    }
  }
  puts $lef "    END\n  END $name"
}
puts $lef "END $copy\n\nEND LIBRARY"
close $lef
read_lef -library $out/shift_abstract.lef
set shift_master [[ord::get_db] findMaster $copy]
foreach instance $instances {
  if {![[sta::sta_to_db_inst $instance] swapMaster $shift_master]} {
    puts "shift_ir.tcl: [get_full_name $instance] could not take the shift copy of its abstract"
    exit 2
  }
}
puts "shift_ir.tcl: [llength $instances] partitions fed by their shift map, through $out/shift_abstract.lef"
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
