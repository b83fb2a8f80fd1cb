# Columbine-HB implementation constraints

# Synthesis, placement, clock tree and routing use this file alone. Both
# clocks are defined and test_mode and scan_en are left free, so that the tree
# reaches every group from either clock and the scan paths get hold repair on
# the same tree as the functional ones. Sign-off holds both per mode.
set mode flow
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# The two clocks meet only in the hub's group multiplexers, which pass one or the other.
set_clock_groups -logically_exclusive -group clk -group scan_clk

# The tap of the stagger is set by the locked loop at run time, so the flow
# times the test clock aligned, as in capture, and shift mode is left to sign-off.
foreach group {part0 top_a part1 part2 top_b part3} {
  # Flow: the group's bypass multiplexer passes scan_clk aligned
  set_case_analysis 0 [get_pins "u_hub.u_bypass_$group.u_sel_inv/A u_hub.u_bypass_$group.u_path1/B"]
}

source [file join [file dirname [info script]] columbine_hb_interface.sdc]
