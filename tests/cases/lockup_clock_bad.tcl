# Copy of a layout with one lockup latch on the capturing group's clock

read_db $::env(LOCKUP_ODB)
set block [ord::get_db_block]

# Move the first latch into u_part1 from top A's clock onto u_part1's
set latch [$block findInst scan_lockup_u_part1_in_0]
set capture [$block findInst u_hub.u_clock_part1.u_join]
if {$latch eq "NULL" || $capture eq "NULL"} {
  puts "lockup_clock_bad.tcl: the layout has no latch scan_lockup_u_part1_in_0 or no u_part1 group multiplexer"
  exit 2
}
set clock [$latch findITerm CLK]
set before [[$clock getNet] getName]
$clock disconnect
$clock connect [[$capture findITerm Y] getNet]
puts "lockup_clock_bad.tcl: scan_lockup_u_part1_in_0 moved from $before to [[$clock getNet] getName]"
write_db $::env(LOCKUP_OUT)
