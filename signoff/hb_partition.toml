# Columbine-HB partition: sign-off configuration

include = "signoff/hb_partition.limits.toml"
design = "designs/hb_partition.json"

[files]
synth = "build/synth/hb_partition/hb_partition.v"
def = "build/hb_partition/final/hb_partition.def"
gds = "build/hb_partition/final/hb_partition.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/hb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/hb_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/hb_partition_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The partition's own port budget: 45% of the period of the mode's clock
# inside the partition, so the top's side of each port is 55%, counted from
# the mean clock arrival at the registers
[[timing.port]]
name = ["*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into six chains after the first placement"

# The top's attribute memory, simulated with the rest of the top in the bench
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
