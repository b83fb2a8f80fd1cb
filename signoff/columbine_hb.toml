# Columbine-HB top: sign-off configuration

include = "signoff/columbine_hb.limits.toml"
design = "design.json"

[files]
synth = "build/columbine_hb/synth/columbine_hb.v"
def = "build/columbine_hb/final/columbine_hb.def"
gds = "build/columbine_hb/final/columbine_hb.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/columbine_hb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/columbine_hb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/columbine_hb_capture.sdc"]

# scan_clk may run in functional mode, where it clocks only the stagger loop,
# which test_mode holds in reset
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# The top's two shift groups get clocks of their own at their multiplexers in
# shift mode, so that each group's scan ports count from its own arrival
[[timing.clock]]
name = "scan_top_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# Hardened partition, placed four times
[[macro]]
name = "hb_partition"
lef = "build/hb_partition/abstract/hb_partition.lef"
gds = "build/hb_partition/final/hb_partition.gds"
lib = { slow = "build/hb_partition/abstract/hb_partition_slow.lib", typical = "build/hb_partition/abstract/hb_partition_typical.lib", fast = "build/hb_partition/abstract/hb_partition_fast.lib" }

# Attribute memories of the top
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Memories inside the partition, whose RTL the top's simulations run
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Supply bumps on a 50 um checkerboard over the die, each a 25 um pad over
# the M9 straps of its net (flow/top/bumps.tcl writes these from the layout)
[power]
# 6 x 5 bumps at 50 um from (29.143, 27.440) um; 15 VDD and 15 VSS
sources.VDD = [
  ["M9", 37.100, 17.440],
  ["M9", 37.100, 22.440],
  ["M9", 37.100, 27.440],
  ["M9", 37.100, 32.440],
  ["M9", 37.100, 37.440],
  ["M9", 31.700, 17.440],
  ["M9", 31.700, 22.440],
  ["M9", 31.700, 27.440],
  ["M9", 31.700, 32.440],
  ["M9", 31.700, 37.440],
  ["M9", 26.300, 17.440],
  ["M9", 26.300, 22.440],
  ["M9", 26.300, 27.440],
  ["M9", 26.300, 32.440],
  ["M9", 26.300, 37.440],
  ["M9", 20.900, 17.440],
  ["M9", 20.900, 22.440],
  ["M9", 20.900, 27.440],
  ["M9", 20.900, 32.440],
  ["M9", 20.900, 37.440],
  ["M9", 37.100, 117.440],
  ["M9", 37.100, 122.440],
  ["M9", 37.100, 127.440],
  ["M9", 37.100, 132.440],
  ["M9", 37.100, 137.440],
  ["M9", 31.700, 117.440],
  ["M9", 31.700, 122.440],
  ["M9", 31.700, 127.440],
  ["M9", 31.700, 132.440],
  ["M9", 31.700, 137.440],
  ["M9", 26.300, 117.440],
  ["M9", 26.300, 122.440],
  ["M9", 26.300, 127.440],
  ["M9", 26.300, 132.440],
  ["M9", 26.300, 137.440],
  ["M9", 20.900, 117.440],
  ["M9", 20.900, 122.440],
  ["M9", 20.900, 127.440],
  ["M9", 20.900, 132.440],
  ["M9", 20.900, 137.440],
  ["M9", 37.100, 217.440],
  ["M9", 37.100, 222.440],
  ["M9", 37.100, 227.440],
  ["M9", 37.100, 232.440],
  ["M9", 37.100, 237.440],
  ["M9", 31.700, 217.440],
  ["M9", 31.700, 222.440],
  ["M9", 31.700, 227.440],
  ["M9", 31.700, 232.440],
  ["M9", 31.700, 237.440],
  ["M9", 26.300, 217.440],
  ["M9", 26.300, 222.440],
  ["M9", 26.300, 227.440],
  ["M9", 26.300, 232.440],
  ["M9", 26.300, 237.440],
  ["M9", 20.900, 217.440],
  ["M9", 20.900, 222.440],
  ["M9", 20.900, 227.440],
  ["M9", 20.900, 232.440],
  ["M9", 20.900, 237.440],
  ["M9", 91.100, 67.440],
  ["M9", 91.100, 72.440],
  ["M9", 91.100, 77.440],
  ["M9", 91.100, 82.440],
  ["M9", 91.100, 87.440],
  ["M9", 85.700, 67.440],
  ["M9", 85.700, 72.440],
  ["M9", 85.700, 77.440],
  ["M9", 85.700, 82.440],
  ["M9", 85.700, 87.440],
  ["M9", 80.300, 67.440],
  ["M9", 80.300, 72.440],
  ["M9", 80.300, 77.440],
  ["M9", 80.300, 82.440],
  ["M9", 80.300, 87.440],
  ["M9", 74.900, 67.440],
  ["M9", 74.900, 72.440],
  ["M9", 74.900, 77.440],
  ["M9", 74.900, 82.440],
  ["M9", 74.900, 87.440],
  ["M9", 69.500, 67.440],
  ["M9", 69.500, 72.440],
  ["M9", 69.500, 77.440],
  ["M9", 69.500, 82.440],
  ["M9", 69.500, 87.440],
  ["M9", 91.100, 167.440],
  ["M9", 91.100, 172.440],
  ["M9", 91.100, 177.440],
  ["M9", 91.100, 182.440],
  ["M9", 91.100, 187.440],
  ["M9", 85.700, 167.440],
  ["M9", 85.700, 172.440],
  ["M9", 85.700, 177.440],
  ["M9", 85.700, 182.440],
  ["M9", 85.700, 187.440],
  ["M9", 80.300, 167.440],
  ["M9", 80.300, 172.440],
  ["M9", 80.300, 177.440],
  ["M9", 80.300, 182.440],
  ["M9", 80.300, 187.440],
  ["M9", 74.900, 167.440],
  ["M9", 74.900, 172.440],
  ["M9", 74.900, 177.440],
  ["M9", 74.900, 182.440],
  ["M9", 74.900, 187.440],
  ["M9", 69.500, 167.440],
  ["M9", 69.500, 172.440],
  ["M9", 69.500, 177.440],
  ["M9", 69.500, 182.440],
  ["M9", 69.500, 187.440],
  ["M9", 139.700, 17.440],
  ["M9", 139.700, 22.440],
  ["M9", 139.700, 27.440],
  ["M9", 139.700, 32.440],
  ["M9", 139.700, 37.440],
  ["M9", 134.300, 17.440],
  ["M9", 134.300, 22.440],
  ["M9", 134.300, 27.440],
  ["M9", 134.300, 32.440],
  ["M9", 134.300, 37.440],
  ["M9", 128.900, 17.440],
  ["M9", 128.900, 22.440],
  ["M9", 128.900, 27.440],
  ["M9", 128.900, 32.440],
  ["M9", 128.900, 37.440],
  ["M9", 123.500, 17.440],
  ["M9", 123.500, 22.440],
  ["M9", 123.500, 27.440],
  ["M9", 123.500, 32.440],
  ["M9", 123.500, 37.440],
  ["M9", 118.100, 17.440],
  ["M9", 118.100, 22.440],
  ["M9", 118.100, 27.440],
  ["M9", 118.100, 32.440],
  ["M9", 118.100, 37.440],
  ["M9", 139.700, 117.440],
  ["M9", 139.700, 122.440],
  ["M9", 139.700, 127.440],
  ["M9", 139.700, 132.440],
  ["M9", 139.700, 137.440],
  ["M9", 134.300, 117.440],
  ["M9", 134.300, 122.440],
  ["M9", 134.300, 127.440],
  ["M9", 134.300, 132.440],
  ["M9", 134.300, 137.440],
  ["M9", 128.900, 117.440],
  ["M9", 128.900, 122.440],
  ["M9", 128.900, 127.440],
  ["M9", 128.900, 132.440],
  ["M9", 128.900, 137.440],
  ["M9", 123.500, 117.440],
  ["M9", 123.500, 122.440],
  ["M9", 123.500, 127.440],
  ["M9", 123.500, 132.440],
  ["M9", 123.500, 137.440],
  ["M9", 118.100, 117.440],
  ["M9", 118.100, 122.440],
  ["M9", 118.100, 127.440],
  ["M9", 118.100, 132.440],
  ["M9", 118.100, 137.440],
  ["M9", 139.700, 217.440],
  ["M9", 139.700, 222.440],
  ["M9", 139.700, 227.440],
  ["M9", 139.700, 232.440],
  ["M9", 139.700, 237.440],
  ["M9", 134.300, 217.440],
  ["M9", 134.300, 222.440],
  ["M9", 134.300, 227.440],
  ["M9", 134.300, 232.440],
  ["M9", 134.300, 237.440],
  ["M9", 128.900, 217.440],
  ["M9", 128.900, 222.440],
  ["M9", 128.900, 227.440],
  ["M9", 128.900, 232.440],
  ["M9", 128.900, 237.440],
  ["M9", 123.500, 217.440],
  ["M9", 123.500, 222.440],
  ["M9", 123.500, 227.440],
  ["M9", 123.500, 232.440],
  ["M9", 123.500, 237.440],
  ["M9", 118.100, 217.440],
  ["M9", 118.100, 222.440],
  ["M9", 118.100, 227.440],
  ["M9", 118.100, 232.440],
  ["M9", 118.100, 237.440],
  ["M9", 188.300, 67.440],
  ["M9", 188.300, 72.440],
  ["M9", 188.300, 77.440],
  ["M9", 188.300, 82.440],
  ["M9", 188.300, 87.440],
  ["M9", 182.900, 67.440],
  ["M9", 182.900, 72.440],
  ["M9", 182.900, 77.440],
  ["M9", 182.900, 82.440],
  ["M9", 182.900, 87.440],
  ["M9", 177.500, 67.440],
  ["M9", 177.500, 72.440],
  ["M9", 177.500, 77.440],
  ["M9", 177.500, 82.440],
  ["M9", 177.500, 87.440],
  ["M9", 172.100, 67.440],
  ["M9", 172.100, 72.440],
  ["M9", 172.100, 77.440],
  ["M9", 172.100, 82.440],
  ["M9", 172.100, 87.440],
  ["M9", 166.700, 67.440],
  ["M9", 166.700, 72.440],
  ["M9", 166.700, 77.440],
  ["M9", 166.700, 82.440],
  ["M9", 166.700, 87.440],
  ["M9", 188.300, 167.440],
  ["M9", 188.300, 172.440],
  ["M9", 188.300, 177.440],
  ["M9", 188.300, 182.440],
  ["M9", 188.300, 187.440],
  ["M9", 182.900, 167.440],
  ["M9", 182.900, 172.440],
  ["M9", 182.900, 177.440],
  ["M9", 182.900, 182.440],
  ["M9", 182.900, 187.440],
  ["M9", 177.500, 167.440],
  ["M9", 177.500, 172.440],
  ["M9", 177.500, 177.440],
  ["M9", 177.500, 182.440],
  ["M9", 177.500, 187.440],
  ["M9", 172.100, 167.440],
  ["M9", 172.100, 172.440],
  ["M9", 172.100, 177.440],
  ["M9", 172.100, 182.440],
  ["M9", 172.100, 187.440],
  ["M9", 166.700, 167.440],
  ["M9", 166.700, 172.440],
  ["M9", 166.700, 177.440],
  ["M9", 166.700, 182.440],
  ["M9", 166.700, 187.440],
  ["M9", 236.900, 17.440],
  ["M9", 236.900, 22.440],
  ["M9", 236.900, 27.440],
  ["M9", 236.900, 32.440],
  ["M9", 236.900, 37.440],
  ["M9", 231.500, 17.440],
  ["M9", 231.500, 22.440],
  ["M9", 231.500, 27.440],
  ["M9", 231.500, 32.440],
  ["M9", 231.500, 37.440],
  ["M9", 226.100, 17.440],
  ["M9", 226.100, 22.440],
  ["M9", 226.100, 27.440],
  ["M9", 226.100, 32.440],
  ["M9", 226.100, 37.440],
  ["M9", 220.700, 17.440],
  ["M9", 220.700, 22.440],
  ["M9", 220.700, 27.440],
  ["M9", 220.700, 32.440],
  ["M9", 220.700, 37.440],
  ["M9", 236.900, 117.440],
  ["M9", 236.900, 122.440],
  ["M9", 236.900, 127.440],
  ["M9", 236.900, 132.440],
  ["M9", 236.900, 137.440],
  ["M9", 231.500, 117.440],
  ["M9", 231.500, 122.440],
  ["M9", 231.500, 127.440],
  ["M9", 231.500, 132.440],
  ["M9", 231.500, 137.440],
  ["M9", 226.100, 117.440],
  ["M9", 226.100, 122.440],
  ["M9", 226.100, 127.440],
  ["M9", 226.100, 132.440],
  ["M9", 226.100, 137.440],
  ["M9", 220.700, 117.440],
  ["M9", 220.700, 122.440],
  ["M9", 220.700, 127.440],
  ["M9", 220.700, 132.440],
  ["M9", 220.700, 137.440],
  ["M9", 236.900, 217.440],
  ["M9", 236.900, 222.440],
  ["M9", 236.900, 227.440],
  ["M9", 236.900, 232.440],
  ["M9", 236.900, 237.440],
  ["M9", 231.500, 217.440],
  ["M9", 231.500, 222.440],
  ["M9", 231.500, 227.440],
  ["M9", 231.500, 232.440],
  ["M9", 231.500, 237.440],
  ["M9", 226.100, 217.440],
  ["M9", 226.100, 222.440],
  ["M9", 226.100, 227.440],
  ["M9", 226.100, 232.440],
  ["M9", 226.100, 237.440],
  ["M9", 220.700, 217.440],
  ["M9", 220.700, 222.440],
  ["M9", 220.700, 227.440],
  ["M9", 220.700, 232.440],
  ["M9", 220.700, 237.440],
  ["M9", 290.900, 67.440],
  ["M9", 290.900, 72.440],
  ["M9", 290.900, 77.440],
  ["M9", 290.900, 82.440],
  ["M9", 290.900, 87.440],
  ["M9", 285.500, 67.440],
  ["M9", 285.500, 72.440],
  ["M9", 285.500, 77.440],
  ["M9", 285.500, 82.440],
  ["M9", 285.500, 87.440],
  ["M9", 280.100, 67.440],
  ["M9", 280.100, 72.440],
  ["M9", 280.100, 77.440],
  ["M9", 280.100, 82.440],
  ["M9", 280.100, 87.440],
  ["M9", 274.700, 67.440],
  ["M9", 274.700, 72.440],
  ["M9", 274.700, 77.440],
  ["M9", 274.700, 82.440],
  ["M9", 274.700, 87.440],
  ["M9", 269.300, 67.440],
  ["M9", 269.300, 72.440],
  ["M9", 269.300, 77.440],
  ["M9", 269.300, 82.440],
  ["M9", 269.300, 87.440],
  ["M9", 290.900, 167.440],
  ["M9", 290.900, 172.440],
  ["M9", 290.900, 177.440],
  ["M9", 290.900, 182.440],
  ["M9", 290.900, 187.440],
  ["M9", 285.500, 167.440],
  ["M9", 285.500, 172.440],
  ["M9", 285.500, 177.440],
  ["M9", 285.500, 182.440],
  ["M9", 285.500, 187.440],
  ["M9", 280.100, 167.440],
  ["M9", 280.100, 172.440],
  ["M9", 280.100, 177.440],
  ["M9", 280.100, 182.440],
  ["M9", 280.100, 187.440],
  ["M9", 274.700, 167.440],
  ["M9", 274.700, 172.440],
  ["M9", 274.700, 177.440],
  ["M9", 274.700, 182.440],
  ["M9", 274.700, 187.440],
  ["M9", 269.300, 167.440],
  ["M9", 269.300, 172.440],
  ["M9", 269.300, 177.440],
  ["M9", 269.300, 182.440],
  ["M9", 269.300, 187.440]
]
sources.VSS = [
  ["M9", 39.800, 67.440],
  ["M9", 39.800, 72.440],
  ["M9", 39.800, 77.440],
  ["M9", 39.800, 82.440],
  ["M9", 39.800, 87.440],
  ["M9", 34.400, 67.440],
  ["M9", 34.400, 72.440],
  ["M9", 34.400, 77.440],
  ["M9", 34.400, 82.440],
  ["M9", 34.400, 87.440],
  ["M9", 29.000, 67.440],
  ["M9", 29.000, 72.440],
  ["M9", 29.000, 77.440],
  ["M9", 29.000, 82.440],
  ["M9", 29.000, 87.440],
  ["M9", 23.600, 67.440],
  ["M9", 23.600, 72.440],
  ["M9", 23.600, 77.440],
  ["M9", 23.600, 82.440],
  ["M9", 23.600, 87.440],
  ["M9", 18.200, 67.440],
  ["M9", 18.200, 72.440],
  ["M9", 18.200, 77.440],
  ["M9", 18.200, 82.440],
  ["M9", 18.200, 87.440],
  ["M9", 39.800, 167.440],
  ["M9", 39.800, 172.440],
  ["M9", 39.800, 177.440],
  ["M9", 39.800, 182.440],
  ["M9", 39.800, 187.440],
  ["M9", 34.400, 167.440],
  ["M9", 34.400, 172.440],
  ["M9", 34.400, 177.440],
  ["M9", 34.400, 182.440],
  ["M9", 34.400, 187.440],
  ["M9", 29.000, 167.440],
  ["M9", 29.000, 172.440],
  ["M9", 29.000, 177.440],
  ["M9", 29.000, 182.440],
  ["M9", 29.000, 187.440],
  ["M9", 23.600, 167.440],
  ["M9", 23.600, 172.440],
  ["M9", 23.600, 177.440],
  ["M9", 23.600, 182.440],
  ["M9", 23.600, 187.440],
  ["M9", 18.200, 167.440],
  ["M9", 18.200, 172.440],
  ["M9", 18.200, 177.440],
  ["M9", 18.200, 182.440],
  ["M9", 18.200, 187.440],
  ["M9", 88.400, 17.440],
  ["M9", 88.400, 22.440],
  ["M9", 88.400, 27.440],
  ["M9", 88.400, 32.440],
  ["M9", 88.400, 37.440],
  ["M9", 83.000, 17.440],
  ["M9", 83.000, 22.440],
  ["M9", 83.000, 27.440],
  ["M9", 83.000, 32.440],
  ["M9", 83.000, 37.440],
  ["M9", 77.600, 17.440],
  ["M9", 77.600, 22.440],
  ["M9", 77.600, 27.440],
  ["M9", 77.600, 32.440],
  ["M9", 77.600, 37.440],
  ["M9", 72.200, 17.440],
  ["M9", 72.200, 22.440],
  ["M9", 72.200, 27.440],
  ["M9", 72.200, 32.440],
  ["M9", 72.200, 37.440],
  ["M9", 66.800, 17.440],
  ["M9", 66.800, 22.440],
  ["M9", 66.800, 27.440],
  ["M9", 66.800, 32.440],
  ["M9", 66.800, 37.440],
  ["M9", 88.400, 117.440],
  ["M9", 88.400, 122.440],
  ["M9", 88.400, 127.440],
  ["M9", 88.400, 132.440],
  ["M9", 88.400, 137.440],
  ["M9", 83.000, 117.440],
  ["M9", 83.000, 122.440],
  ["M9", 83.000, 127.440],
  ["M9", 83.000, 132.440],
  ["M9", 83.000, 137.440],
  ["M9", 77.600, 117.440],
  ["M9", 77.600, 122.440],
  ["M9", 77.600, 127.440],
  ["M9", 77.600, 132.440],
  ["M9", 77.600, 137.440],
  ["M9", 72.200, 117.440],
  ["M9", 72.200, 122.440],
  ["M9", 72.200, 127.440],
  ["M9", 72.200, 132.440],
  ["M9", 72.200, 137.440],
  ["M9", 66.800, 117.440],
  ["M9", 66.800, 122.440],
  ["M9", 66.800, 127.440],
  ["M9", 66.800, 132.440],
  ["M9", 66.800, 137.440],
  ["M9", 88.400, 217.440],
  ["M9", 88.400, 222.440],
  ["M9", 88.400, 227.440],
  ["M9", 88.400, 232.440],
  ["M9", 88.400, 237.440],
  ["M9", 83.000, 217.440],
  ["M9", 83.000, 222.440],
  ["M9", 83.000, 227.440],
  ["M9", 83.000, 232.440],
  ["M9", 83.000, 237.440],
  ["M9", 77.600, 217.440],
  ["M9", 77.600, 222.440],
  ["M9", 77.600, 227.440],
  ["M9", 77.600, 232.440],
  ["M9", 77.600, 237.440],
  ["M9", 72.200, 217.440],
  ["M9", 72.200, 222.440],
  ["M9", 72.200, 227.440],
  ["M9", 72.200, 232.440],
  ["M9", 72.200, 237.440],
  ["M9", 66.800, 217.440],
  ["M9", 66.800, 222.440],
  ["M9", 66.800, 227.440],
  ["M9", 66.800, 232.440],
  ["M9", 66.800, 237.440],
  ["M9", 137.000, 67.440],
  ["M9", 137.000, 72.440],
  ["M9", 137.000, 77.440],
  ["M9", 137.000, 82.440],
  ["M9", 137.000, 87.440],
  ["M9", 131.600, 67.440],
  ["M9", 131.600, 72.440],
  ["M9", 131.600, 77.440],
  ["M9", 131.600, 82.440],
  ["M9", 131.600, 87.440],
  ["M9", 126.200, 67.440],
  ["M9", 126.200, 72.440],
  ["M9", 126.200, 77.440],
  ["M9", 126.200, 82.440],
  ["M9", 126.200, 87.440],
  ["M9", 120.800, 67.440],
  ["M9", 120.800, 72.440],
  ["M9", 120.800, 77.440],
  ["M9", 120.800, 82.440],
  ["M9", 120.800, 87.440],
  ["M9", 137.000, 167.440],
  ["M9", 137.000, 172.440],
  ["M9", 137.000, 177.440],
  ["M9", 137.000, 182.440],
  ["M9", 137.000, 187.440],
  ["M9", 131.600, 167.440],
  ["M9", 131.600, 172.440],
  ["M9", 131.600, 177.440],
  ["M9", 131.600, 182.440],
  ["M9", 131.600, 187.440],
  ["M9", 126.200, 167.440],
  ["M9", 126.200, 172.440],
  ["M9", 126.200, 177.440],
  ["M9", 126.200, 182.440],
  ["M9", 126.200, 187.440],
  ["M9", 120.800, 167.440],
  ["M9", 120.800, 172.440],
  ["M9", 120.800, 177.440],
  ["M9", 120.800, 182.440],
  ["M9", 120.800, 187.440],
  ["M9", 191.000, 17.440],
  ["M9", 191.000, 22.440],
  ["M9", 191.000, 27.440],
  ["M9", 191.000, 32.440],
  ["M9", 191.000, 37.440],
  ["M9", 185.600, 17.440],
  ["M9", 185.600, 22.440],
  ["M9", 185.600, 27.440],
  ["M9", 185.600, 32.440],
  ["M9", 185.600, 37.440],
  ["M9", 180.200, 17.440],
  ["M9", 180.200, 22.440],
  ["M9", 180.200, 27.440],
  ["M9", 180.200, 32.440],
  ["M9", 180.200, 37.440],
  ["M9", 174.800, 17.440],
  ["M9", 174.800, 22.440],
  ["M9", 174.800, 27.440],
  ["M9", 174.800, 32.440],
  ["M9", 174.800, 37.440],
  ["M9", 169.400, 17.440],
  ["M9", 169.400, 22.440],
  ["M9", 169.400, 27.440],
  ["M9", 169.400, 32.440],
  ["M9", 169.400, 37.440],
  ["M9", 191.000, 117.440],
  ["M9", 191.000, 122.440],
  ["M9", 191.000, 127.440],
  ["M9", 191.000, 132.440],
  ["M9", 191.000, 137.440],
  ["M9", 185.600, 117.440],
  ["M9", 185.600, 122.440],
  ["M9", 185.600, 127.440],
  ["M9", 185.600, 132.440],
  ["M9", 185.600, 137.440],
  ["M9", 180.200, 117.440],
  ["M9", 180.200, 122.440],
  ["M9", 180.200, 127.440],
  ["M9", 180.200, 132.440],
  ["M9", 180.200, 137.440],
  ["M9", 174.800, 117.440],
  ["M9", 174.800, 122.440],
  ["M9", 174.800, 127.440],
  ["M9", 174.800, 132.440],
  ["M9", 174.800, 137.440],
  ["M9", 169.400, 117.440],
  ["M9", 169.400, 122.440],
  ["M9", 169.400, 127.440],
  ["M9", 169.400, 132.440],
  ["M9", 169.400, 137.440],
  ["M9", 191.000, 217.440],
  ["M9", 191.000, 222.440],
  ["M9", 191.000, 227.440],
  ["M9", 191.000, 232.440],
  ["M9", 191.000, 237.440],
  ["M9", 185.600, 217.440],
  ["M9", 185.600, 222.440],
  ["M9", 185.600, 227.440],
  ["M9", 185.600, 232.440],
  ["M9", 185.600, 237.440],
  ["M9", 180.200, 217.440],
  ["M9", 180.200, 222.440],
  ["M9", 180.200, 227.440],
  ["M9", 180.200, 232.440],
  ["M9", 180.200, 237.440],
  ["M9", 174.800, 217.440],
  ["M9", 174.800, 222.440],
  ["M9", 174.800, 227.440],
  ["M9", 174.800, 232.440],
  ["M9", 174.800, 237.440],
  ["M9", 169.400, 217.440],
  ["M9", 169.400, 222.440],
  ["M9", 169.400, 227.440],
  ["M9", 169.400, 232.440],
  ["M9", 169.400, 237.440],
  ["M9", 239.600, 67.440],
  ["M9", 239.600, 72.440],
  ["M9", 239.600, 77.440],
  ["M9", 239.600, 82.440],
  ["M9", 239.600, 87.440],
  ["M9", 234.200, 67.440],
  ["M9", 234.200, 72.440],
  ["M9", 234.200, 77.440],
  ["M9", 234.200, 82.440],
  ["M9", 234.200, 87.440],
  ["M9", 228.800, 67.440],
  ["M9", 228.800, 72.440],
  ["M9", 228.800, 77.440],
  ["M9", 228.800, 82.440],
  ["M9", 228.800, 87.440],
  ["M9", 223.400, 67.440],
  ["M9", 223.400, 72.440],
  ["M9", 223.400, 77.440],
  ["M9", 223.400, 82.440],
  ["M9", 223.400, 87.440],
  ["M9", 218.000, 67.440],
  ["M9", 218.000, 72.440],
  ["M9", 218.000, 77.440],
  ["M9", 218.000, 82.440],
  ["M9", 218.000, 87.440],
  ["M9", 239.600, 167.440],
  ["M9", 239.600, 172.440],
  ["M9", 239.600, 177.440],
  ["M9", 239.600, 182.440],
  ["M9", 239.600, 187.440],
  ["M9", 234.200, 167.440],
  ["M9", 234.200, 172.440],
  ["M9", 234.200, 177.440],
  ["M9", 234.200, 182.440],
  ["M9", 234.200, 187.440],
  ["M9", 228.800, 167.440],
  ["M9", 228.800, 172.440],
  ["M9", 228.800, 177.440],
  ["M9", 228.800, 182.440],
  ["M9", 228.800, 187.440],
  ["M9", 223.400, 167.440],
  ["M9", 223.400, 172.440],
  ["M9", 223.400, 177.440],
  ["M9", 223.400, 182.440],
  ["M9", 223.400, 187.440],
  ["M9", 218.000, 167.440],
  ["M9", 218.000, 172.440],
  ["M9", 218.000, 177.440],
  ["M9", 218.000, 182.440],
  ["M9", 218.000, 187.440],
  ["M9", 288.200, 17.440],
  ["M9", 288.200, 22.440],
  ["M9", 288.200, 27.440],
  ["M9", 288.200, 32.440],
  ["M9", 288.200, 37.440],
  ["M9", 282.800, 17.440],
  ["M9", 282.800, 22.440],
  ["M9", 282.800, 27.440],
  ["M9", 282.800, 32.440],
  ["M9", 282.800, 37.440],
  ["M9", 277.400, 17.440],
  ["M9", 277.400, 22.440],
  ["M9", 277.400, 27.440],
  ["M9", 277.400, 32.440],
  ["M9", 277.400, 37.440],
  ["M9", 272.000, 17.440],
  ["M9", 272.000, 22.440],
  ["M9", 272.000, 27.440],
  ["M9", 272.000, 32.440],
  ["M9", 272.000, 37.440],
  ["M9", 288.200, 117.440],
  ["M9", 288.200, 122.440],
  ["M9", 288.200, 127.440],
  ["M9", 288.200, 132.440],
  ["M9", 288.200, 137.440],
  ["M9", 282.800, 117.440],
  ["M9", 282.800, 122.440],
  ["M9", 282.800, 127.440],
  ["M9", 282.800, 132.440],
  ["M9", 282.800, 137.440],
  ["M9", 277.400, 117.440],
  ["M9", 277.400, 122.440],
  ["M9", 277.400, 127.440],
  ["M9", 277.400, 132.440],
  ["M9", 277.400, 137.440],
  ["M9", 272.000, 117.440],
  ["M9", 272.000, 122.440],
  ["M9", 272.000, 127.440],
  ["M9", 272.000, 132.440],
  ["M9", 272.000, 137.440],
  ["M9", 288.200, 217.440],
  ["M9", 288.200, 222.440],
  ["M9", 288.200, 227.440],
  ["M9", 288.200, 232.440],
  ["M9", 288.200, 237.440],
  ["M9", 282.800, 217.440],
  ["M9", 282.800, 222.440],
  ["M9", 282.800, 227.440],
  ["M9", 282.800, 232.440],
  ["M9", 282.800, 237.440],
  ["M9", 277.400, 217.440],
  ["M9", 277.400, 222.440],
  ["M9", 277.400, 227.440],
  ["M9", 277.400, 232.440],
  ["M9", 277.400, 237.440],
  ["M9", 272.000, 217.440],
  ["M9", 272.000, 222.440],
  ["M9", 272.000, 227.440],
  ["M9", 272.000, 232.440],
  ["M9", 272.000, 237.440]
]

# The scan port registers of the chains of top A shift in slot 1 and those of
# top B in slot 4, 2.5 ns apart, so no one mean arrival of scan_clk serves
# both. Each group's ports are timed against its own clock in shift.
[[timing.offset]]
name = [
  "u_slot2.g_chunk[2].u_data.q[99]$_DFF_P_",
  "u_slot2.g_chunk[2].u_data.q[124]$_DFF_P_",
  "u_slot2.g_chunk[2].u_data.q[10]$_DFF_P_",
  "u_scale.g_entry[57].u_entry.q[24]$_DFF_P_",
  "u_scale.g_entry[63].u_entry.q[27]$_DFF_P_",
  "u_scale.g_entry[40].u_entry.q[5]$_DFF_P_",
  "u_scale.g_entry[46].u_entry.q[6]$_DFF_P_",
  "u_scale.g_entry[45].u_entry.q[31]$_DFF_P_",
  "u_scale.g_entry[40].u_entry.q[10]$_DFF_P_",
  "u_scale.g_entry[22].u_entry.q[23]$_DFF_P_",
  "u_scale.g_entry[17].u_entry.q[26]$_DFF_P_",
  "u_scale.g_entry[19].u_entry.q[15]$_DFF_P_",
  "u_scale.g_entry[30].u_entry.q[22]$_DFF_P_",
  "u_scale.g_entry[15].u_entry.q[31]$_DFF_P_",
  "g_part[1].u_dist.u_scale.q[37]$_DFF_P_",
  "u_attr_delay.g_stage[2].u_row.q[178]$_DFF_P_",
  "u_attr_delay.g_stage[4].u_row.q[23]$_DFF_P_",
  "u_attr_delay.g_stage[5].u_row.q[183]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[130]$_DFF_P_",
  "u_attr_delay.g_stage[2].u_row.q[244]$_DFF_P_",
  "u_attr_delay.g_stage[4].u_row.q[245]$_DFF_P_",
  "u_attr_delay.g_stage[4].u_row.q[247]$_DFF_P_",
  "u_attr_delay.g_stage[3].u_row.q[244]$_DFF_P_",
  "u_attr_delay.g_stage[4].u_row.q[244]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[209]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[176]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[216]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[222]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[244]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[246]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[241]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[104]$_DFF_P_",
  "g_part[2].u_dist.u_data.q[99]$_DFF_P_",
  "u_output.g_pp[0].u_pp_data.q[16]$_DFF_P_",
  "g_part[2].u_dist.u_data.q[8]$_DFF_P_",
  "u_output.g_pp[2].u_pp_data.q[0]$_DFF_P_",
  "u_output.g_pp[2].u_pp_data.q[30]$_DFF_P_",
  "u_output.g_pp[8].u_pp_data.q[2]$_DFF_P_",
  "u_output.g_ex[8].u_ex_stage.q[12]$_DFF_P_",
  "u_output.g_pp[8].u_pp_data.q[60]$_DFF_P_",
  "u_output.g_pp[9].u_pp_data.q[40]$_DFF_P_",
  "u_output.g_pp[9].u_pp_data.q[56]$_DFF_P_",
  "u_output.g_pp[10].u_pp_data.q[15]$_DFF_P_",
  "u_output.g_pp[10].u_pp_data.q[29]$_DFF_P_",
  "u_output.g_ex[10].u_ex_stage.q[25]$_DFF_P_",
  "u_output.g_pp[11].u_pp_data.q[34]$_DFF_P_",
  "u_output.g_record_reg[7].u_record.q[94]$_DFF_P_",
  "u_output.g_record_reg[7].u_record.q[54]$_DFF_P_",
  "u_output.g_pp[13].u_pp_data.q[20]$_DFF_P_",
  "u_output.g_pp[15].u_pp_data.q[6]$_DFF_P_",
  "u_output.g_entry[3].g_chunk[7].u_entry.q[35]$_DFF_P_",
  "u_output.g_pp[14].u_pp_data.q[20]$_DFF_P_",
  "u_output.g_pp[15].u_pp_data.q[43]$_DFF_P_",
  "u_output.g_pp[15].u_pp_data.q[63]$_DFF_P_",
  "u_output.g_ex[8].u_ex_data.q[11]$_DFF_P_",
  "u_output.g_ex[8].u_ex_data.q[0]$_DFF_P_",
  "u_output.g_ex[8].u_ex_data.q[18]$_DFF_P_",
  "u_output.g_ex[14].u_ex_data.q[41]$_DFF_P_",
  "u_output.g_ex[15].u_ex_data.q[6]$_DFF_P_",
  "u_output.g_ex[15].u_ex_data.q[28]$_DFF_P_",
  "u_output.g_ex[14].u_ex_data.q[49]$_DFF_P_",
  "u_output.g_ex[15].u_ex_stage.q[7]$_DFF_P_",
  "u_output.g_ex[15].u_ex_stage.q[28]$_DFF_P_",
  "u_output.g_entry[1].g_chunk[7].u_entry.q[55]$_DFF_P_"
]
reason = "scan port registers of the two top shift groups, clocked in slots 1 and 4 of the stagger, 2.5 ns apart"

# Lockup latches at the chain crossings into later slots
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a period where a chain enters a group in a later slot"

# Scan flops, chains and lockup latches are added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan, and 32 chains through the partitions' segments are stitched after the first placement"

# Clock hub parts whose function is the timing of clock edges. The bench
# runs them without delays, where every slot equals scan_clk, so a mutant
# inside them cannot show at a port. The stagger simulation, with delay
# models of the slow and fast corners, checks their slots, duty cycle, tap
# steps, lock and clock selection in every mode. Keeping a module keeps the
# modules inside it, so the delay pairs and sections and the tap register
# need no entries of their own.
[[mutants.keep]]
module = "hb_delay_unit"
reason = "its delay is its function; checked by the stagger simulation with corner delays"

[[mutants.keep]]
module = "hb_clock_mux"
reason = "selects between clocks that coincide in a zero-delay bench; each group's clock in every mode is checked by the stagger simulation"

[[mutants.keep]]
module = "hb_stagger_loop"
reason = "only moves the tap of the delay line, which no zero-delay run can see; lock, window and hold of the tap are checked by the stagger simulation"

# The bench runs without delays, where the end of the stagger delay line is
# scan_clk itself, so the loop's phase sample is the same at every edge
[[coverage.exclude]]
module = "hb_stagger_loop"
text = [
  "end else if (step && reverse) begin",
  "end else if (tap_fine == 3'd5) begin",
  "end else if (step && !early && !at_bottom) begin",
  "if (coarse_mode && !reverse) begin",
  "end else if (tap_fine == 3'd0) begin",
  "unit_extra = 6'b",
]
reason = "with no delays the phase detector always reads a short line, so no input makes the loop reverse, step down or take fine steps; the stagger simulation with corner delays reaches these branches"
