# Columbine-HB functional mode

set mode func
create_clock -name clk -period 740.7 [get_ports clk]

# scan_clk may run while test_mode is low, and it then clocks only the
# stagger loop, which test_mode holds in reset. No path joins it to clk.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Functional mode: every group multiplexer of the clock hub passes clk
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] columbine_hb_interface.sdc]
