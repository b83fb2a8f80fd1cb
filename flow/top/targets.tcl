# Columbine-HB top floorplan and scan targets

# Utilisation of the core by cells, taps and macros, in percent. The four
# partitions and two memories take about 82% of the die, and the band holds
# the top's own cells, so the figure lies far above a partition's.
set target(utilisation) 95
set target(utilisation,placed) {93 96}
set target(utilisation,routed) {94 97}

# Force bus south, pair-pipeline stream north, export stream east, clocks,
# reset and test west
set target(pin_sides) {in_* S pp_* N ex_* E * W}
set target(clock_port) clk
set target(clock_offset) 1.0

# Four partitions and two attribute memories, 1 um kept free round each
set target(macros) 6
set target(macro_orientations) {R0 MY MX R180}
set target(keepout) 1.0

# Wires up to M9, which the supply mesh reaches. The check takes one top
# layer for signal and supply wires alike, so it does not hold signals to M7
# here; the flow's routing layers and sign-off's routing check do.
set target(top_layer) M9

# 32 chains on scan_en, within 5% of their mean length
set target(scan_enable) scan_en
set target(scan_in) scan_in
set target(scan_out) scan_out
set target(chains) 32
set target(chain_spread) 0.05

# Six shift groups, none over a quarter of the scan flops. The partitions'
# flops are counted from their own netlist.
set target(group_share) 25
set target(single_group) 0
set target(outside_groups) {}
if {[info exists ::env(CHECK_PARTITION_NETLIST)]} {
  set netlist [open $::env(CHECK_PARTITION_NETLIST)]
  set partition_flops [regexp -all -line {^\s*SDFH\w+\s} [read $netlist]]
  close $netlist
  set target(outside_groups) [list part0 $partition_flops part1 $partition_flops \
    part2 $partition_flops part3 $partition_flops]
}

# A top flop's group is the hub multiplexer that drives its clock
proc scan_group {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return unclocked
    }
    if {[regexp {^u_hub\.u_clock_(\w+)\.u_join$} [$driver getName] -> group]} {
      return $group
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $pin]
    if {$iterm eq "NULL"} {
      return unknown
    }
  }
  return unknown
}

# The synchronizers stay out of the chains
proc scan_first_stage {name} {
  return [string match u_hub.u_reset_sync.stage1* $name]
}
