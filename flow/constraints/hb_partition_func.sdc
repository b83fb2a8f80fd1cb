# hb_partition functional mode

set clock_name clk
set period 740.7
create_clock -name $clock_name -period $period [get_ports clk]

# Functional mode: test logic off, every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] hb_partition_interface.sdc]
