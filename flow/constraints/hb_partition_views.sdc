# hb_partition timing view constraints

# The partition's Liberty views are written from this file. It is the
# implementation file without input drivers, because the view writer would
# otherwise count the clock port's driver into every arc.
set clock_name clk
set period 740.7
create_clock -name $clock_name -period $period [get_ports clk]

source [file join [file dirname [info script]] hb_partition_interface.sdc]
