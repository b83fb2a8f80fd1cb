rtl/hb_pkg.sv
rtl/common/hb_clock_gate.sv
rtl/common/hb_pipe_reg.sv
rtl/mem/hb_regfile_128x64.sv
rtl/mem/hb_ram_128x64.sv
rtl/partition/hb_csa_tree.sv
rtl/partition/hb_multiplier.sv
rtl/partition/hb_square.sv
rtl/partition/hb_check.sv
rtl/partition/hb_lane.sv
rtl/partition/hb_partition.sv
