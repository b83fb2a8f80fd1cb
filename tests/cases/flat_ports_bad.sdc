# Clock of the port reference case. The block's register is on the bare
# clock and the top's two behind four buffers, so the ports must count from
# the top's registers alone. No register path meets the 40 ps period.

create_clock -name clk -period 40 [get_ports clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 30 [get_ports din]
set_input_delay {*}$outside -min 0 [get_ports din]
set_output_delay {*}$outside -max 30 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]


# A generated clock at the fifth buffer, whose port counts from its root on
create_generated_clock -name clk_echo -source [get_ports clk] -combinational [get_pins clkbuf_4/Y]
set_output_delay {*}[at_mean_arrival clk_echo] -max 30 [get_ports echo]
set_output_delay {*}[at_mean_arrival clk_echo] -min 0 [get_ports echo]
