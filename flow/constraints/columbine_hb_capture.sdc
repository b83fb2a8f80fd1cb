# Columbine-HB scan capture mode

set mode capture
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Capture mode: every group multiplexer of the clock hub passes the test clock
set_case_analysis 1 [get_ports test_mode]
# The tester holds clk low in test, so the functional clock is idle
set_case_analysis 0 [get_ports clk]

# scan_en is timed as data in capture: it falls while scan_clk is held low,
# and the capture pulse comes only after it has settled. The stagger is
# therefore set aside at the bypass multiplexers' select, which the pulse
# finds low, so that every group captures on the aligned test clock.
foreach group {part0 top_a part1 part2 top_b part3} {
  # Capture mode: the group's bypass multiplexer passes scan_clk aligned
  set_case_analysis 0 [get_pins "u_hub.u_bypass_$group.u_sel_inv/A u_hub.u_bypass_$group.u_path1/B"]
}

source [file join [file dirname [info script]] columbine_hb_interface.sdc]
