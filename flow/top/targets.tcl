# Columbine-HB top floorplan and scan targets

# Utilisation of the core by cells, taps and macros, in percent. The four
# partitions and two memories take 70% of the 337.6 x 270.0 um die, and the
# 88 um band adds the top's own cells at about half of its free rows, so the
# figure lies far above a partition's.
set target(utilisation) 85
set target(utilisation,placed) {82 86}
set target(utilisation,routed) {84 88}

# Outline of about 1.25:1. Left and right partitions are kept apart by a
# plain channel, and each partition sits against the die edges that it
# faces, so every such gap is held to the channel limit.
set target(aspect) {1.22 1.28}
set target(channel) 10.0
set target(channels) {
  {u_part0 u_part1} {u_part2 u_part3}
  {u_part0 W} {u_part0 S} {u_part1 E} {u_part1 S}
  {u_part2 W} {u_part2 N} {u_part3 E} {u_part3 N}
}

# Force bus south, pair-pipeline stream north, export stream east, clocks,
# reset and test west, with clk on the band's centre line
set target(pin_sides) {in_* S pp_* N ex_* E * W}
set target(clock_port) clk
set target(clock_offset) 1.0
set south_row [[[ord::get_db_block] findInst u_part0] getBBox]
set north_row [[[ord::get_db_block] findInst u_part2] getBBox]
set target(clock_position) [list \
  [expr {([$south_row yMax] + [$north_row yMin]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}] \
  "the band's centre line"]

# Four partitions and two attribute memories, 1 um kept free round each
set target(macros) 6
set target(macro_orientations) {R0 MY MX R180}
set target(keepout) 1.0

# Signals up to M7, supply up to M9, which the mesh reaches
set target(top_layer) M7
set target(top_supply_layer) M9

# 32 chains on scan_en, within 5% of their mean length. The chains pass
# lockup latches and the partitions' segments, so they are traced on the
# final netlists of both levels by the scan chain check, not here.
set target(scan_enable) scan_en
set target(scan_in) scan_in
set target(scan_out) scan_out
set target(chains) 32
set target(chain_spread) 0.05
set target(chains_checked_by) "the scan chain check of the final netlists (make check-chains)"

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
