# Copy of a layout with its latches cut off the supply

read_db $::env(CUT_ODB)

# Disconnect the supply pins of every latch
set cut 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![string match "DLL*" [[$instance getMaster] getName]]} continue
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      incr cut
    }
  }
}
if {!$cut} {
  puts "supply_cut_bad.tcl: the layout has no latch"
  exit 2
}
puts "supply_cut_bad.tcl: cut $cut supply pins"
write_db $::env(CUT_OUT)
