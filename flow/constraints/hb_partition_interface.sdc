# hb_partition interface constraints

# Expects clock_name and period from the mode file that sources this one.
# Times are in ps and loads in fF.

# Read the port budget helper unless the timer has it already
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}

# Clock margins
set_clock_uncertainty -setup 22 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# Output loads
set_load 10 [all_outputs]

# Port budget. The top's side of every port takes 55% of the period, so the
# partition's own paths to and from its port registers keep 45%.
set port_delay [expr {0.55 * $period}]
set outside [at_mean_arrival $clock_name]

# Forces in from the top's distribution registers
set force_inputs [get_ports {adv frc_valid frc_kind[*] frc_word[*] frc_data[*] frc_scale[*]}]
set_input_delay {*}$outside -max $port_delay $force_inputs
set_input_delay {*}$outside -min 0 $force_inputs

# Results out to the top's merge registers
set result_outputs [get_ports {upd_valid upd_pos[*] chk_valid chk_flag}]
set_output_delay {*}$outside -max $port_delay $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Reset and test controls from the clock hub
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan segment outputs
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
