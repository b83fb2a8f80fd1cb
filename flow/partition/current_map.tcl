# Current map of the routed partition

set odb $::env(MAP_ODB)
set out $::env(MAP_OUT)
set supply $::env(MAP_SUPPLY)
lassign $::env(MAP_REGIONS) columns rows
puts "current_map.tcl: $odb, $columns x $rows regions, supply $supply V"
foreach file [concat $::env(MAP_LIBS) $odb $::env(MAP_SDC) $::env(MAP_RULES)] {
  if {![file readable $file]} {
    puts "current_map.tcl: cannot read $file"
    exit 2
  }
}
file mkdir $out

# Read the layout at the typical corner, at which the workload's power is judged
foreach lib $::env(MAP_LIBS) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires with the flow's rules
extract_parasitics -for_timing -ext_model_file $::env(MAP_RULES)

# Clock the functional mode as sign-off does
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
read_sdc $::env(MAP_SDC)
set_propagated_clock [all_clocks]

# Set the activity of a full-rate integrate pass. Every data input and
# register output toggles 0.1 times a cycle, and the timer propagates the
# activity through the logic from there. Random data would toggle the
# registers at 0.5, but the propagated activity then runs far above a
# simulation's. On run p8 the combinational cells then drew 99 mW and the
# partition 183 mW, against 15.7 and 90.6 mW in that run's sign-off with the
# testbench's workload. At 0.1 the partition came to 86.6 mW, and the share
# of the power in each region was within 1.4 points of sign-off's.
set activity 0.1
set_power_activity -input -activity $activity
set_power_activity -pins [all_registers -output_pins] -activity $activity

# Hold reset off, and let the pipeline advance on every cycle with a force
# word, as in a pass at full rate
set_power_activity -input_ports [get_ports {rst_n adv frc_valid}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {frc_kind[*]}] -activity 0 -duty 0

# Run the memories at their access rate. In a force pass each position and
# velocity memory is read and written every cycle and each reference memory
# is read every cycle.
set enables [get_pins -quiet {*/ren_in */wen_in */ce_in}]
set writes [get_pins -quiet */we_in]
if {![llength $enables] || ![llength $writes]} {
  puts "current_map.tcl: the memories' enable pins were not found"
  exit 2
}
set_power_activity -pins $enables -activity 0 -duty 1
set_power_activity -pins $writes -activity 0 -duty 0
puts "current_map.tcl: [llength $enables] memory enables held high, [llength $writes] reference writes held low"

# Share each instance's power out over the regions that it covers, in
# proportion to the area. A memory spans two rows of regions.
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set corner [sta::cmd_corner]
set region_power [lrepeat [expr {$columns * $rows}] 0.0]
set region_count [lrepeat [expr {$columns * $rows}] 0]
set instances [open $out/instances.csv w]
puts $instances "instance,x_min_um,y_min_um,x_max_um,y_max_um,power_w"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x_min [expr {double([$box xMin]) / $dbu}]
  set y_min [expr {double([$box yMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  set y_max [expr {double([$box yMax]) / $dbu}]
  set power [lindex [sta::instance_power [sta::sta_to_db_inst [get_cells [$inst getName]]] $corner] 3]
  for {set row 0} {$row < $rows} {incr row} {
    set low [expr {max($y_min, $height * $row / $rows)}]
    set high [expr {min($y_max, $height * ($row + 1) / $rows)}]
    if {$high <= $low} continue
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {max($x_min, $width * $column / $columns)}]
      set right [expr {min($x_max, $width * ($column + 1) / $columns)}]
      if {$right <= $left} continue
      set region [expr {$row * $columns + $column}]
      set part [expr {$power * ($right - $left) * ($high - $low) / (($x_max - $x_min) * ($y_max - $y_min))}]
      lset region_power $region [expr {[lindex $region_power $region] + $part}]
    }
  }
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  set region [expr {min($rows - 1, int($y / $height * $rows)) * $columns + min($columns - 1, int($x / $width * $columns))}]
  lset region_count $region [expr {[lindex $region_count $region] + 1}]
  puts $instances [format "%s,%.3f,%.3f,%.3f,%.3f,%.6e" [$inst getName] $x_min $y_min $x_max $y_max $power]
}
close $instances

# Write the map, one region a line, row by row from the die's lower left
set total [tcl::mathop::+ {*}$region_power]
if {$total <= 0} {
  puts "current_map.tcl: the partition draws no power"
  exit 1
}
set map [open $out/current_map.csv w]
puts $map "region,column,row,x_min_um,y_min_um,x_max_um,y_max_um,instances,power_mw,current_ma,share_pct"
for {set region 0} {$region < $columns * $rows} {incr region} {
  set column [expr {$region % $columns}]
  set row [expr {$region / $columns}]
  set power [lindex $region_power $region]
  puts $map [format "%d,%d,%d,%.3f,%.3f,%.3f,%.3f,%d,%.4f,%.4f,%.2f" $region $column $row \
    [expr {$width * $column / $columns}] [expr {$height * $row / $rows}] \
    [expr {$width * ($column + 1) / $columns}] [expr {$height * ($row + 1) / $rows}] \
    [lindex $region_count $region] [expr {$power * 1e3}] [expr {$power / $supply * 1e3}] [expr {100.0 * $power / $total}]]
}
close $map

# Report the map as the die shows it, top row first
report_power
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line "current_map.tcl: row $row"
  for {set column 0} {$column < $columns} {incr column} {
    append line [format " %6.2f" [expr {[lindex $region_power [expr {$row * $columns + $column}]] / $supply * 1e3}]]
  }
  puts "$line mA"
}
puts [format "current_map.tcl: %.2f mW, %.2f mA, written to %s" [expr {$total * 1e3}] [expr {$total / $supply * 1e3}] $out/current_map.csv]
