-f tests/partition/rtl.f
macros/fakeregfile_128x64.sv
macros/fakeram7_128x64.sv
tests/cells/ICGx1_ASAP7_75t_R.sv
tests/partition/hb_partition_tb.sv
