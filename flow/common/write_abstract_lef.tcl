# Abstract LEF of a routed block

set odb $::env(ABSTRACT_ODB)
set out $::env(ABSTRACT_LEF)
puts "write_abstract_lef.tcl: $odb"
if {![file readable $odb]} {
  puts "write_abstract_lef.tcl: cannot read $odb"
  exit 2
}
read_db $odb

# Block each layer in use over the whole outline, keeping the pins and the
# supply straps as ports
file mkdir [file dirname $out]
write_abstract_lef -bloat_occupied_layers $out
puts "write_abstract_lef.tcl: wrote $out"
