# Top power grid

# Connect every supply pin. The partition's supply comes as several pins of
# each net (VDD, VDD_1, VDD_2 and so on), one for each group of strap pieces.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD(_[0-9]+)?$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS(_[0-9]+)?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the supply layers the resistance that the kit leaves out and the IR
# analysis needs (0.4 ohm a square, as M7). It is kept in the database.
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47E-01

# Rails of the band's rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Mesh over the whole die, fed by bumps on M9 in a 50 um checkerboard. The
# drop is almost all in M8 and M9, so they take the widest straps that keep
# the 1.0 um that wide metal needs between them, a third of each layer for
# each rail. M7 stays at a tenth for each rail, because the streams cross the
# partitions on it.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 6.0 -offset 2.0

# Stack the rails straight up to M7, since M3 to M6 carry the band's buses.
# The default via arrays put the V6 cuts 34 nm apart, against the 45 nm
# that V6 spacing needs. At a pitch of 78 nm a stack of five cuts, under the
# narrower M7 straps, has an M5 pad of 336 nm, an even multiple of the M5
# width that rule M5.W.3 forbids; at 80 nm it is 344 nm, and seven cuts come
# to 504 nm, past the rule's range.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.080
add_pdn_connect -grid top -layers {M7 M8}

# Space the M8 to M9 cuts wider than the rule's minimum, or the stream's wires
# differ from the database
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 straps from above. The cut pitch keeps V6 spacing.
define_pdn_grid -macro -cells hb_partition -name partitions -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the memories' M4 straps
define_pdn_grid -macro -cells fakeram7_64x256 -name memories -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.078
