# Columbine-HB scan shift mode

set mode shift
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Shift mode: every group multiplexer of the clock hub passes the test clock
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The tester holds clk low in test, so the functional clock is idle
set_case_analysis 0 [get_ports clk]

# Shift runs only after the calibration window, so the loop's done flag is
# set and every group takes its staggered slot.
set_case_analysis 1 [get_pins u_hub.u_loop.u_hold.u_done/QN]

# The top's two groups shift in slots 1 and 4, 2.5 ns apart, so each gets a
# clock of its own at its multiplexer, and each group's scan ports count from
# that clock's mean arrival. One mean for both would put either group's ports
# 1.25 ns from it.
foreach group {top_a top_b} {
  # Shift mode: the group's staggered clock, for its scan ports
  create_generated_clock -name scan_$group -source [get_ports scan_clk] -combinational \
    [get_pins u_hub.u_clock_$group.u_join/Y]
}

source [file join [file dirname [info script]] columbine_hb_interface.sdc]

# In shift every scan flop takes SI, every clock gate is open and the
# partitions shift their own segments, so the functional paths, most of them
# between groups in different slots, carry nothing. The timer still checks
# the flops' D pins, the gates' enables and the partitions' functional pins
# with scan_en held at 1: the scan flops and clock gates also have setup and
# hold arcs without a condition on SE, which it keeps, and the partition's
# timing model has no scan enable at all. Its report_checks found such setup
# and hold checks at SDFH D and ICG ENA pins in this mode. Cut exactly those
# ends, so that the chains, their crossings and the scan ports stay timed.
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
set functional_ends [get_pins {u_part*/adv u_part*/rst_n u_part*/frc_*}]
if {[llength $scan_flops]} {
  set functional_ends [concat $functional_ends [get_pins -of_objects $scan_flops -filter "name == D"]]
}
if {[llength $clock_gates]} {
  set functional_ends [concat $functional_ends [get_pins -of_objects $clock_gates -filter "name == ENA"]]
}
# Shift mode: functional ends take nothing while scan_en is high
set_false_path -to $functional_ends

# Shift mode: the tester ignores the functional outputs while it shifts
set_false_path -to [get_ports {in_ready pp_valid pp_last pp_data[*] ex_valid ex_last ex_data[*] \
  ex_pass_done ex_rebuild}]
