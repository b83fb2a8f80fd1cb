# hb_partition power grid

# Connect every supply pin, memories included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid up to M6, whose straps are the partition's supply pins.
# The top crosses them with its M7 straps, so they run the full width. The
# straps on M5 and M6 are twice as dense as a plain block's, because the
# partition's share of the static drop is only 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 supply pins to the core's M5 straps that cross them.
# Straps of the memories' own, denser or offset, kept the router from the
# pins on the memories' edges. The grid keeps no halo above and below, so
# the core's straps run up to each memory and the rows of the port strip
# above the memory row and of the lanes below it are fed as well as any
# other.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2.0 0.0 2.0 0.0}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
