# hb_partition scan capture mode

# The test clock arrives on port clk from the clock hub.
set clock_name scan_clk
set period 5000
create_clock -name $clock_name -period $period [get_ports clk]

# Capture mode: test logic on
set_case_analysis 1 [get_ports test_mode]
# scan_en is timed as data in capture, as at the top: it falls while the
# test clock is held low, and the capture pulse comes after it has settled.

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] hb_partition_interface.sdc]
