# Clock of the flat timing case. No register path meets its 40 ps, and none
# meets its hold margin of 200 ps either.

create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -hold 200 [all_clocks]
set_input_delay 0 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports dout]
