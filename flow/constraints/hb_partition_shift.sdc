# hb_partition scan shift mode

# The test clock arrives on port clk from the clock hub.
set clock_name scan_clk
set period 5000
create_clock -name $clock_name -period $period [get_ports clk]

# Shift mode: test logic on
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] hb_partition_interface.sdc]
