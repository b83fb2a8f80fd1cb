# Synthesis of one level

# Called as: gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILE...
# The cell libraries, constraints and settings come from tools.mk through env.
lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
puts "synthesis of $level: [llength $rtl_files] RTL files into $out_dir"

set_thread_count $::env(THREADS)

# Read the slow corner, cells first, so that ps and fF are the units
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar flops without a scan twin and the cells that layout inserts itself
set_dont_use $::env(SYNTH_DONT_USE)

# Keep stored values upright and registers by their RTL names
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL; macros and hardened blocks stay instances of their Liberty cells
set rtl_options [list -top $level]
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$rtl_files
link_design $level

# Read the implementation constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers once the
# tree is built, so the tree's latency is kept out of port paths here.
set_clock_latency 0 [all_clocks]

# Keep every clock gate of the RTL, enabled or not
set clock_gates [get_cells -hierarchical *.u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and its reports
write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record $out_dir/registers.txt

# Count cells as the sign-off check counts them
set total 0
set flops 0
set gates 0
set buffers 0
set ties 0
set macros 0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr flavour($vt)
  }
  switch -glob -- $name {
    DFF* - SDF* { incr flops }
    ICG* { incr gates }
    BUF* { incr buffers }
    TIE* { incr ties }
    fake* { incr macros }
  }
}
set logic [expr {$total - $buffers - $ties}]
set counts [open $out_dir/counts.txt w]
puts $counts "level $level"
puts $counts "cells $total"
puts $counts "logic_cells $logic"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
foreach vt {R L SL} {
  puts $counts "vt_$vt $flavour($vt)"
}
close $counts
puts "cells $total, logic $logic, flops $flops, clock gates $gates, macros $macros"
puts "flavours: RVT $flavour(R), LVT $flavour(L), SLVT $flavour(SL)"
