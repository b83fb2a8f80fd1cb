# Stage timing and area report

set odb $::env(REPORT_ODB)
set out $::env(REPORT_OUT)
set stage [file rootname $odb]
puts "report_stage.tcl: $::env(REPORT_TITLE), from $odb"

# Read the slow corner and the stage's own constraints
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $odb
read_sdc $stage.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Propagate the clock once the tree is built, and take the best parasitics
set tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $stage.spef]} {
  read_spef $stage.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Summarize slack, area and the electrical limits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

set summary [open $out/summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "stage $::env(REPORT_TITLE)"
  puts $channel "clock [expr {$tree_built ? {propagated} : {ideal}}], parasitics $parasitics"
  foreach {check side} {setup max hold min} {
    puts $channel [format "%s WNS %.1f ps, TNS %.1f ps" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  puts $channel [format "cells %d (no fill), cell area %.1f um2, macros %.1f um2, core %.1f um2, utilisation %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew > $out/clock_skew.txt
