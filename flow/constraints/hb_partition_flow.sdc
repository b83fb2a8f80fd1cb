# hb_partition implementation constraints

# Synthesis, placement, clock tree and routing use this file alone. It leaves
# test_mode and scan_en free, so that scan shift paths get hold repair on the
# same tree as the functional paths; sign-off holds both per mode.
set clock_name clk
set period 740.7
create_clock -name $clock_name -period $period [get_ports clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] hb_partition_interface.sdc]

# Relax the test controls to a zero input delay. They are held by case
# analysis in functional sign-off and timed at the 5 ns scan clock in shift
# and capture, so the functional port budget on their large fan-out would
# only take repair effort away from real functional paths.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
