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
# 6 x 6 bumps at 50 um from (29.143, 19.450) um; 18 VDD and 18 VSS
sources.VDD = [
  ["M9", 37.100, 9.450],
  ["M9", 37.100, 14.450],
  ["M9", 37.100, 19.450],
  ["M9", 37.100, 24.450],
  ["M9", 37.100, 29.450],
  ["M9", 31.700, 9.450],
  ["M9", 31.700, 14.450],
  ["M9", 31.700, 19.450],
  ["M9", 31.700, 24.450],
  ["M9", 31.700, 29.450],
  ["M9", 26.300, 9.450],
  ["M9", 26.300, 14.450],
  ["M9", 26.300, 19.450],
  ["M9", 26.300, 24.450],
  ["M9", 26.300, 29.450],
  ["M9", 20.900, 9.450],
  ["M9", 20.900, 14.450],
  ["M9", 20.900, 19.450],
  ["M9", 20.900, 24.450],
  ["M9", 20.900, 29.450],
  ["M9", 37.100, 109.450],
  ["M9", 37.100, 114.450],
  ["M9", 37.100, 119.450],
  ["M9", 37.100, 124.450],
  ["M9", 37.100, 129.450],
  ["M9", 31.700, 109.450],
  ["M9", 31.700, 114.450],
  ["M9", 31.700, 119.450],
  ["M9", 31.700, 124.450],
  ["M9", 31.700, 129.450],
  ["M9", 26.300, 109.450],
  ["M9", 26.300, 114.450],
  ["M9", 26.300, 119.450],
  ["M9", 26.300, 124.450],
  ["M9", 26.300, 129.450],
  ["M9", 20.900, 109.450],
  ["M9", 20.900, 114.450],
  ["M9", 20.900, 119.450],
  ["M9", 20.900, 124.450],
  ["M9", 20.900, 129.450],
  ["M9", 37.100, 209.450],
  ["M9", 37.100, 214.450],
  ["M9", 37.100, 219.450],
  ["M9", 37.100, 224.450],
  ["M9", 37.100, 229.450],
  ["M9", 31.700, 209.450],
  ["M9", 31.700, 214.450],
  ["M9", 31.700, 219.450],
  ["M9", 31.700, 224.450],
  ["M9", 31.700, 229.450],
  ["M9", 26.300, 209.450],
  ["M9", 26.300, 214.450],
  ["M9", 26.300, 219.450],
  ["M9", 26.300, 224.450],
  ["M9", 26.300, 229.450],
  ["M9", 20.900, 209.450],
  ["M9", 20.900, 214.450],
  ["M9", 20.900, 219.450],
  ["M9", 20.900, 224.450],
  ["M9", 20.900, 229.450],
  ["M9", 91.100, 59.450],
  ["M9", 91.100, 64.450],
  ["M9", 91.100, 69.450],
  ["M9", 91.100, 74.450],
  ["M9", 91.100, 79.450],
  ["M9", 85.700, 59.450],
  ["M9", 85.700, 64.450],
  ["M9", 85.700, 69.450],
  ["M9", 85.700, 74.450],
  ["M9", 85.700, 79.450],
  ["M9", 80.300, 59.450],
  ["M9", 80.300, 64.450],
  ["M9", 80.300, 69.450],
  ["M9", 80.300, 74.450],
  ["M9", 80.300, 79.450],
  ["M9", 74.900, 59.450],
  ["M9", 74.900, 64.450],
  ["M9", 74.900, 69.450],
  ["M9", 74.900, 74.450],
  ["M9", 74.900, 79.450],
  ["M9", 69.500, 59.450],
  ["M9", 69.500, 64.450],
  ["M9", 69.500, 69.450],
  ["M9", 69.500, 74.450],
  ["M9", 69.500, 79.450],
  ["M9", 91.100, 159.450],
  ["M9", 91.100, 164.450],
  ["M9", 91.100, 169.450],
  ["M9", 91.100, 174.450],
  ["M9", 91.100, 179.450],
  ["M9", 85.700, 159.450],
  ["M9", 85.700, 164.450],
  ["M9", 85.700, 169.450],
  ["M9", 85.700, 174.450],
  ["M9", 85.700, 179.450],
  ["M9", 80.300, 159.450],
  ["M9", 80.300, 164.450],
  ["M9", 80.300, 169.450],
  ["M9", 80.300, 174.450],
  ["M9", 80.300, 179.450],
  ["M9", 74.900, 159.450],
  ["M9", 74.900, 164.450],
  ["M9", 74.900, 169.450],
  ["M9", 74.900, 174.450],
  ["M9", 74.900, 179.450],
  ["M9", 69.500, 159.450],
  ["M9", 69.500, 164.450],
  ["M9", 69.500, 169.450],
  ["M9", 69.500, 174.450],
  ["M9", 69.500, 179.450],
  ["M9", 91.100, 259.450],
  ["M9", 91.100, 264.450],
  ["M9", 91.100, 269.450],
  ["M9", 91.100, 274.450],
  ["M9", 91.100, 279.450],
  ["M9", 85.700, 259.450],
  ["M9", 85.700, 264.450],
  ["M9", 85.700, 269.450],
  ["M9", 85.700, 274.450],
  ["M9", 85.700, 279.450],
  ["M9", 80.300, 259.450],
  ["M9", 80.300, 264.450],
  ["M9", 80.300, 269.450],
  ["M9", 80.300, 274.450],
  ["M9", 80.300, 279.450],
  ["M9", 74.900, 259.450],
  ["M9", 74.900, 264.450],
  ["M9", 74.900, 269.450],
  ["M9", 74.900, 274.450],
  ["M9", 74.900, 279.450],
  ["M9", 69.500, 259.450],
  ["M9", 69.500, 264.450],
  ["M9", 69.500, 269.450],
  ["M9", 69.500, 274.450],
  ["M9", 69.500, 279.450],
  ["M9", 139.700, 9.450],
  ["M9", 139.700, 14.450],
  ["M9", 139.700, 19.450],
  ["M9", 139.700, 24.450],
  ["M9", 139.700, 29.450],
  ["M9", 134.300, 9.450],
  ["M9", 134.300, 14.450],
  ["M9", 134.300, 19.450],
  ["M9", 134.300, 24.450],
  ["M9", 134.300, 29.450],
  ["M9", 128.900, 9.450],
  ["M9", 128.900, 14.450],
  ["M9", 128.900, 19.450],
  ["M9", 128.900, 24.450],
  ["M9", 128.900, 29.450],
  ["M9", 123.500, 9.450],
  ["M9", 123.500, 14.450],
  ["M9", 123.500, 19.450],
  ["M9", 123.500, 24.450],
  ["M9", 123.500, 29.450],
  ["M9", 118.100, 9.450],
  ["M9", 118.100, 14.450],
  ["M9", 118.100, 19.450],
  ["M9", 118.100, 24.450],
  ["M9", 118.100, 29.450],
  ["M9", 139.700, 109.450],
  ["M9", 139.700, 114.450],
  ["M9", 139.700, 119.450],
  ["M9", 139.700, 124.450],
  ["M9", 139.700, 129.450],
  ["M9", 134.300, 109.450],
  ["M9", 134.300, 114.450],
  ["M9", 134.300, 119.450],
  ["M9", 134.300, 124.450],
  ["M9", 134.300, 129.450],
  ["M9", 128.900, 109.450],
  ["M9", 128.900, 114.450],
  ["M9", 128.900, 119.450],
  ["M9", 128.900, 124.450],
  ["M9", 128.900, 129.450],
  ["M9", 123.500, 109.450],
  ["M9", 123.500, 114.450],
  ["M9", 123.500, 119.450],
  ["M9", 123.500, 124.450],
  ["M9", 123.500, 129.450],
  ["M9", 118.100, 109.450],
  ["M9", 118.100, 114.450],
  ["M9", 118.100, 119.450],
  ["M9", 118.100, 124.450],
  ["M9", 118.100, 129.450],
  ["M9", 139.700, 209.450],
  ["M9", 139.700, 214.450],
  ["M9", 139.700, 219.450],
  ["M9", 139.700, 224.450],
  ["M9", 139.700, 229.450],
  ["M9", 134.300, 209.450],
  ["M9", 134.300, 214.450],
  ["M9", 134.300, 219.450],
  ["M9", 134.300, 224.450],
  ["M9", 134.300, 229.450],
  ["M9", 128.900, 209.450],
  ["M9", 128.900, 214.450],
  ["M9", 128.900, 219.450],
  ["M9", 128.900, 224.450],
  ["M9", 128.900, 229.450],
  ["M9", 123.500, 209.450],
  ["M9", 123.500, 214.450],
  ["M9", 123.500, 219.450],
  ["M9", 123.500, 224.450],
  ["M9", 123.500, 229.450],
  ["M9", 118.100, 209.450],
  ["M9", 118.100, 214.450],
  ["M9", 118.100, 219.450],
  ["M9", 118.100, 224.450],
  ["M9", 118.100, 229.450],
  ["M9", 188.300, 59.450],
  ["M9", 188.300, 64.450],
  ["M9", 188.300, 69.450],
  ["M9", 188.300, 74.450],
  ["M9", 188.300, 79.450],
  ["M9", 182.900, 59.450],
  ["M9", 182.900, 64.450],
  ["M9", 182.900, 69.450],
  ["M9", 182.900, 74.450],
  ["M9", 182.900, 79.450],
  ["M9", 177.500, 59.450],
  ["M9", 177.500, 64.450],
  ["M9", 177.500, 69.450],
  ["M9", 177.500, 74.450],
  ["M9", 177.500, 79.450],
  ["M9", 172.100, 59.450],
  ["M9", 172.100, 64.450],
  ["M9", 172.100, 69.450],
  ["M9", 172.100, 74.450],
  ["M9", 172.100, 79.450],
  ["M9", 166.700, 59.450],
  ["M9", 166.700, 64.450],
  ["M9", 166.700, 69.450],
  ["M9", 166.700, 74.450],
  ["M9", 166.700, 79.450],
  ["M9", 188.300, 159.450],
  ["M9", 188.300, 164.450],
  ["M9", 188.300, 169.450],
  ["M9", 188.300, 174.450],
  ["M9", 188.300, 179.450],
  ["M9", 182.900, 159.450],
  ["M9", 182.900, 164.450],
  ["M9", 182.900, 169.450],
  ["M9", 182.900, 174.450],
  ["M9", 182.900, 179.450],
  ["M9", 177.500, 159.450],
  ["M9", 177.500, 164.450],
  ["M9", 177.500, 169.450],
  ["M9", 177.500, 174.450],
  ["M9", 177.500, 179.450],
  ["M9", 172.100, 159.450],
  ["M9", 172.100, 164.450],
  ["M9", 172.100, 169.450],
  ["M9", 172.100, 174.450],
  ["M9", 172.100, 179.450],
  ["M9", 166.700, 159.450],
  ["M9", 166.700, 164.450],
  ["M9", 166.700, 169.450],
  ["M9", 166.700, 174.450],
  ["M9", 166.700, 179.450],
  ["M9", 188.300, 259.450],
  ["M9", 188.300, 264.450],
  ["M9", 188.300, 269.450],
  ["M9", 188.300, 274.450],
  ["M9", 188.300, 279.450],
  ["M9", 182.900, 259.450],
  ["M9", 182.900, 264.450],
  ["M9", 182.900, 269.450],
  ["M9", 182.900, 274.450],
  ["M9", 182.900, 279.450],
  ["M9", 177.500, 259.450],
  ["M9", 177.500, 264.450],
  ["M9", 177.500, 269.450],
  ["M9", 177.500, 274.450],
  ["M9", 177.500, 279.450],
  ["M9", 172.100, 259.450],
  ["M9", 172.100, 264.450],
  ["M9", 172.100, 269.450],
  ["M9", 172.100, 274.450],
  ["M9", 172.100, 279.450],
  ["M9", 166.700, 259.450],
  ["M9", 166.700, 264.450],
  ["M9", 166.700, 269.450],
  ["M9", 166.700, 274.450],
  ["M9", 166.700, 279.450],
  ["M9", 236.900, 9.450],
  ["M9", 236.900, 14.450],
  ["M9", 236.900, 19.450],
  ["M9", 236.900, 24.450],
  ["M9", 236.900, 29.450],
  ["M9", 231.500, 9.450],
  ["M9", 231.500, 14.450],
  ["M9", 231.500, 19.450],
  ["M9", 231.500, 24.450],
  ["M9", 231.500, 29.450],
  ["M9", 226.100, 9.450],
  ["M9", 226.100, 14.450],
  ["M9", 226.100, 19.450],
  ["M9", 226.100, 24.450],
  ["M9", 226.100, 29.450],
  ["M9", 220.700, 9.450],
  ["M9", 220.700, 14.450],
  ["M9", 220.700, 19.450],
  ["M9", 220.700, 24.450],
  ["M9", 220.700, 29.450],
  ["M9", 236.900, 109.450],
  ["M9", 236.900, 114.450],
  ["M9", 236.900, 119.450],
  ["M9", 236.900, 124.450],
  ["M9", 236.900, 129.450],
  ["M9", 231.500, 109.450],
  ["M9", 231.500, 114.450],
  ["M9", 231.500, 119.450],
  ["M9", 231.500, 124.450],
  ["M9", 231.500, 129.450],
  ["M9", 226.100, 109.450],
  ["M9", 226.100, 114.450],
  ["M9", 226.100, 119.450],
  ["M9", 226.100, 124.450],
  ["M9", 226.100, 129.450],
  ["M9", 220.700, 109.450],
  ["M9", 220.700, 114.450],
  ["M9", 220.700, 119.450],
  ["M9", 220.700, 124.450],
  ["M9", 220.700, 129.450],
  ["M9", 236.900, 209.450],
  ["M9", 236.900, 214.450],
  ["M9", 236.900, 219.450],
  ["M9", 236.900, 224.450],
  ["M9", 236.900, 229.450],
  ["M9", 231.500, 209.450],
  ["M9", 231.500, 214.450],
  ["M9", 231.500, 219.450],
  ["M9", 231.500, 224.450],
  ["M9", 231.500, 229.450],
  ["M9", 226.100, 209.450],
  ["M9", 226.100, 214.450],
  ["M9", 226.100, 219.450],
  ["M9", 226.100, 224.450],
  ["M9", 226.100, 229.450],
  ["M9", 220.700, 209.450],
  ["M9", 220.700, 214.450],
  ["M9", 220.700, 219.450],
  ["M9", 220.700, 224.450],
  ["M9", 220.700, 229.450],
  ["M9", 290.900, 59.450],
  ["M9", 290.900, 64.450],
  ["M9", 290.900, 69.450],
  ["M9", 290.900, 74.450],
  ["M9", 290.900, 79.450],
  ["M9", 285.500, 59.450],
  ["M9", 285.500, 64.450],
  ["M9", 285.500, 69.450],
  ["M9", 285.500, 74.450],
  ["M9", 285.500, 79.450],
  ["M9", 280.100, 59.450],
  ["M9", 280.100, 64.450],
  ["M9", 280.100, 69.450],
  ["M9", 280.100, 74.450],
  ["M9", 280.100, 79.450],
  ["M9", 274.700, 59.450],
  ["M9", 274.700, 64.450],
  ["M9", 274.700, 69.450],
  ["M9", 274.700, 74.450],
  ["M9", 274.700, 79.450],
  ["M9", 269.300, 59.450],
  ["M9", 269.300, 64.450],
  ["M9", 269.300, 69.450],
  ["M9", 269.300, 74.450],
  ["M9", 269.300, 79.450],
  ["M9", 290.900, 159.450],
  ["M9", 290.900, 164.450],
  ["M9", 290.900, 169.450],
  ["M9", 290.900, 174.450],
  ["M9", 290.900, 179.450],
  ["M9", 285.500, 159.450],
  ["M9", 285.500, 164.450],
  ["M9", 285.500, 169.450],
  ["M9", 285.500, 174.450],
  ["M9", 285.500, 179.450],
  ["M9", 280.100, 159.450],
  ["M9", 280.100, 164.450],
  ["M9", 280.100, 169.450],
  ["M9", 280.100, 174.450],
  ["M9", 280.100, 179.450],
  ["M9", 274.700, 159.450],
  ["M9", 274.700, 164.450],
  ["M9", 274.700, 169.450],
  ["M9", 274.700, 174.450],
  ["M9", 274.700, 179.450],
  ["M9", 269.300, 159.450],
  ["M9", 269.300, 164.450],
  ["M9", 269.300, 169.450],
  ["M9", 269.300, 174.450],
  ["M9", 269.300, 179.450],
  ["M9", 290.900, 259.450],
  ["M9", 290.900, 264.450],
  ["M9", 290.900, 269.450],
  ["M9", 290.900, 274.450],
  ["M9", 290.900, 279.450],
  ["M9", 285.500, 259.450],
  ["M9", 285.500, 264.450],
  ["M9", 285.500, 269.450],
  ["M9", 285.500, 274.450],
  ["M9", 285.500, 279.450],
  ["M9", 280.100, 259.450],
  ["M9", 280.100, 264.450],
  ["M9", 280.100, 269.450],
  ["M9", 280.100, 274.450],
  ["M9", 280.100, 279.450],
  ["M9", 274.700, 259.450],
  ["M9", 274.700, 264.450],
  ["M9", 274.700, 269.450],
  ["M9", 274.700, 274.450],
  ["M9", 274.700, 279.450],
  ["M9", 269.300, 259.450],
  ["M9", 269.300, 264.450],
  ["M9", 269.300, 269.450],
  ["M9", 269.300, 274.450],
  ["M9", 269.300, 279.450]
]
sources.VSS = [
  ["M9", 39.800, 59.450],
  ["M9", 39.800, 64.450],
  ["M9", 39.800, 69.450],
  ["M9", 39.800, 74.450],
  ["M9", 39.800, 79.450],
  ["M9", 34.400, 59.450],
  ["M9", 34.400, 64.450],
  ["M9", 34.400, 69.450],
  ["M9", 34.400, 74.450],
  ["M9", 34.400, 79.450],
  ["M9", 29.000, 59.450],
  ["M9", 29.000, 64.450],
  ["M9", 29.000, 69.450],
  ["M9", 29.000, 74.450],
  ["M9", 29.000, 79.450],
  ["M9", 23.600, 59.450],
  ["M9", 23.600, 64.450],
  ["M9", 23.600, 69.450],
  ["M9", 23.600, 74.450],
  ["M9", 23.600, 79.450],
  ["M9", 18.200, 59.450],
  ["M9", 18.200, 64.450],
  ["M9", 18.200, 69.450],
  ["M9", 18.200, 74.450],
  ["M9", 18.200, 79.450],
  ["M9", 39.800, 159.450],
  ["M9", 39.800, 164.450],
  ["M9", 39.800, 169.450],
  ["M9", 39.800, 174.450],
  ["M9", 39.800, 179.450],
  ["M9", 34.400, 159.450],
  ["M9", 34.400, 164.450],
  ["M9", 34.400, 169.450],
  ["M9", 34.400, 174.450],
  ["M9", 34.400, 179.450],
  ["M9", 29.000, 159.450],
  ["M9", 29.000, 164.450],
  ["M9", 29.000, 169.450],
  ["M9", 29.000, 174.450],
  ["M9", 29.000, 179.450],
  ["M9", 23.600, 159.450],
  ["M9", 23.600, 164.450],
  ["M9", 23.600, 169.450],
  ["M9", 23.600, 174.450],
  ["M9", 23.600, 179.450],
  ["M9", 18.200, 159.450],
  ["M9", 18.200, 164.450],
  ["M9", 18.200, 169.450],
  ["M9", 18.200, 174.450],
  ["M9", 18.200, 179.450],
  ["M9", 39.800, 259.450],
  ["M9", 39.800, 264.450],
  ["M9", 39.800, 269.450],
  ["M9", 39.800, 274.450],
  ["M9", 39.800, 279.450],
  ["M9", 34.400, 259.450],
  ["M9", 34.400, 264.450],
  ["M9", 34.400, 269.450],
  ["M9", 34.400, 274.450],
  ["M9", 34.400, 279.450],
  ["M9", 29.000, 259.450],
  ["M9", 29.000, 264.450],
  ["M9", 29.000, 269.450],
  ["M9", 29.000, 274.450],
  ["M9", 29.000, 279.450],
  ["M9", 23.600, 259.450],
  ["M9", 23.600, 264.450],
  ["M9", 23.600, 269.450],
  ["M9", 23.600, 274.450],
  ["M9", 23.600, 279.450],
  ["M9", 18.200, 259.450],
  ["M9", 18.200, 264.450],
  ["M9", 18.200, 269.450],
  ["M9", 18.200, 274.450],
  ["M9", 18.200, 279.450],
  ["M9", 88.400, 9.450],
  ["M9", 88.400, 14.450],
  ["M9", 88.400, 19.450],
  ["M9", 88.400, 24.450],
  ["M9", 88.400, 29.450],
  ["M9", 83.000, 9.450],
  ["M9", 83.000, 14.450],
  ["M9", 83.000, 19.450],
  ["M9", 83.000, 24.450],
  ["M9", 83.000, 29.450],
  ["M9", 77.600, 9.450],
  ["M9", 77.600, 14.450],
  ["M9", 77.600, 19.450],
  ["M9", 77.600, 24.450],
  ["M9", 77.600, 29.450],
  ["M9", 72.200, 9.450],
  ["M9", 72.200, 14.450],
  ["M9", 72.200, 19.450],
  ["M9", 72.200, 24.450],
  ["M9", 72.200, 29.450],
  ["M9", 66.800, 9.450],
  ["M9", 66.800, 14.450],
  ["M9", 66.800, 19.450],
  ["M9", 66.800, 24.450],
  ["M9", 66.800, 29.450],
  ["M9", 88.400, 109.450],
  ["M9", 88.400, 114.450],
  ["M9", 88.400, 119.450],
  ["M9", 88.400, 124.450],
  ["M9", 88.400, 129.450],
  ["M9", 83.000, 109.450],
  ["M9", 83.000, 114.450],
  ["M9", 83.000, 119.450],
  ["M9", 83.000, 124.450],
  ["M9", 83.000, 129.450],
  ["M9", 77.600, 109.450],
  ["M9", 77.600, 114.450],
  ["M9", 77.600, 119.450],
  ["M9", 77.600, 124.450],
  ["M9", 77.600, 129.450],
  ["M9", 72.200, 109.450],
  ["M9", 72.200, 114.450],
  ["M9", 72.200, 119.450],
  ["M9", 72.200, 124.450],
  ["M9", 72.200, 129.450],
  ["M9", 66.800, 109.450],
  ["M9", 66.800, 114.450],
  ["M9", 66.800, 119.450],
  ["M9", 66.800, 124.450],
  ["M9", 66.800, 129.450],
  ["M9", 88.400, 209.450],
  ["M9", 88.400, 214.450],
  ["M9", 88.400, 219.450],
  ["M9", 88.400, 224.450],
  ["M9", 88.400, 229.450],
  ["M9", 83.000, 209.450],
  ["M9", 83.000, 214.450],
  ["M9", 83.000, 219.450],
  ["M9", 83.000, 224.450],
  ["M9", 83.000, 229.450],
  ["M9", 77.600, 209.450],
  ["M9", 77.600, 214.450],
  ["M9", 77.600, 219.450],
  ["M9", 77.600, 224.450],
  ["M9", 77.600, 229.450],
  ["M9", 72.200, 209.450],
  ["M9", 72.200, 214.450],
  ["M9", 72.200, 219.450],
  ["M9", 72.200, 224.450],
  ["M9", 72.200, 229.450],
  ["M9", 66.800, 209.450],
  ["M9", 66.800, 214.450],
  ["M9", 66.800, 219.450],
  ["M9", 66.800, 224.450],
  ["M9", 66.800, 229.450],
  ["M9", 137.000, 59.450],
  ["M9", 137.000, 64.450],
  ["M9", 137.000, 69.450],
  ["M9", 137.000, 74.450],
  ["M9", 137.000, 79.450],
  ["M9", 131.600, 59.450],
  ["M9", 131.600, 64.450],
  ["M9", 131.600, 69.450],
  ["M9", 131.600, 74.450],
  ["M9", 131.600, 79.450],
  ["M9", 126.200, 59.450],
  ["M9", 126.200, 64.450],
  ["M9", 126.200, 69.450],
  ["M9", 126.200, 74.450],
  ["M9", 126.200, 79.450],
  ["M9", 120.800, 59.450],
  ["M9", 120.800, 64.450],
  ["M9", 120.800, 69.450],
  ["M9", 120.800, 74.450],
  ["M9", 120.800, 79.450],
  ["M9", 137.000, 159.450],
  ["M9", 137.000, 164.450],
  ["M9", 137.000, 169.450],
  ["M9", 137.000, 174.450],
  ["M9", 137.000, 179.450],
  ["M9", 131.600, 159.450],
  ["M9", 131.600, 164.450],
  ["M9", 131.600, 169.450],
  ["M9", 131.600, 174.450],
  ["M9", 131.600, 179.450],
  ["M9", 126.200, 159.450],
  ["M9", 126.200, 164.450],
  ["M9", 126.200, 169.450],
  ["M9", 126.200, 174.450],
  ["M9", 126.200, 179.450],
  ["M9", 120.800, 159.450],
  ["M9", 120.800, 164.450],
  ["M9", 120.800, 169.450],
  ["M9", 120.800, 174.450],
  ["M9", 120.800, 179.450],
  ["M9", 137.000, 259.450],
  ["M9", 137.000, 264.450],
  ["M9", 137.000, 269.450],
  ["M9", 137.000, 274.450],
  ["M9", 137.000, 279.450],
  ["M9", 131.600, 259.450],
  ["M9", 131.600, 264.450],
  ["M9", 131.600, 269.450],
  ["M9", 131.600, 274.450],
  ["M9", 131.600, 279.450],
  ["M9", 126.200, 259.450],
  ["M9", 126.200, 264.450],
  ["M9", 126.200, 269.450],
  ["M9", 126.200, 274.450],
  ["M9", 126.200, 279.450],
  ["M9", 120.800, 259.450],
  ["M9", 120.800, 264.450],
  ["M9", 120.800, 269.450],
  ["M9", 120.800, 274.450],
  ["M9", 120.800, 279.450],
  ["M9", 191.000, 9.450],
  ["M9", 191.000, 14.450],
  ["M9", 191.000, 19.450],
  ["M9", 191.000, 24.450],
  ["M9", 191.000, 29.450],
  ["M9", 185.600, 9.450],
  ["M9", 185.600, 14.450],
  ["M9", 185.600, 19.450],
  ["M9", 185.600, 24.450],
  ["M9", 185.600, 29.450],
  ["M9", 180.200, 9.450],
  ["M9", 180.200, 14.450],
  ["M9", 180.200, 19.450],
  ["M9", 180.200, 24.450],
  ["M9", 180.200, 29.450],
  ["M9", 174.800, 9.450],
  ["M9", 174.800, 14.450],
  ["M9", 174.800, 19.450],
  ["M9", 174.800, 24.450],
  ["M9", 174.800, 29.450],
  ["M9", 169.400, 9.450],
  ["M9", 169.400, 14.450],
  ["M9", 169.400, 19.450],
  ["M9", 169.400, 24.450],
  ["M9", 169.400, 29.450],
  ["M9", 191.000, 109.450],
  ["M9", 191.000, 114.450],
  ["M9", 191.000, 119.450],
  ["M9", 191.000, 124.450],
  ["M9", 191.000, 129.450],
  ["M9", 185.600, 109.450],
  ["M9", 185.600, 114.450],
  ["M9", 185.600, 119.450],
  ["M9", 185.600, 124.450],
  ["M9", 185.600, 129.450],
  ["M9", 180.200, 109.450],
  ["M9", 180.200, 114.450],
  ["M9", 180.200, 119.450],
  ["M9", 180.200, 124.450],
  ["M9", 180.200, 129.450],
  ["M9", 174.800, 109.450],
  ["M9", 174.800, 114.450],
  ["M9", 174.800, 119.450],
  ["M9", 174.800, 124.450],
  ["M9", 174.800, 129.450],
  ["M9", 169.400, 109.450],
  ["M9", 169.400, 114.450],
  ["M9", 169.400, 119.450],
  ["M9", 169.400, 124.450],
  ["M9", 169.400, 129.450],
  ["M9", 191.000, 209.450],
  ["M9", 191.000, 214.450],
  ["M9", 191.000, 219.450],
  ["M9", 191.000, 224.450],
  ["M9", 191.000, 229.450],
  ["M9", 185.600, 209.450],
  ["M9", 185.600, 214.450],
  ["M9", 185.600, 219.450],
  ["M9", 185.600, 224.450],
  ["M9", 185.600, 229.450],
  ["M9", 180.200, 209.450],
  ["M9", 180.200, 214.450],
  ["M9", 180.200, 219.450],
  ["M9", 180.200, 224.450],
  ["M9", 180.200, 229.450],
  ["M9", 174.800, 209.450],
  ["M9", 174.800, 214.450],
  ["M9", 174.800, 219.450],
  ["M9", 174.800, 224.450],
  ["M9", 174.800, 229.450],
  ["M9", 169.400, 209.450],
  ["M9", 169.400, 214.450],
  ["M9", 169.400, 219.450],
  ["M9", 169.400, 224.450],
  ["M9", 169.400, 229.450],
  ["M9", 239.600, 59.450],
  ["M9", 239.600, 64.450],
  ["M9", 239.600, 69.450],
  ["M9", 239.600, 74.450],
  ["M9", 239.600, 79.450],
  ["M9", 234.200, 59.450],
  ["M9", 234.200, 64.450],
  ["M9", 234.200, 69.450],
  ["M9", 234.200, 74.450],
  ["M9", 234.200, 79.450],
  ["M9", 228.800, 59.450],
  ["M9", 228.800, 64.450],
  ["M9", 228.800, 69.450],
  ["M9", 228.800, 74.450],
  ["M9", 228.800, 79.450],
  ["M9", 223.400, 59.450],
  ["M9", 223.400, 64.450],
  ["M9", 223.400, 69.450],
  ["M9", 223.400, 74.450],
  ["M9", 223.400, 79.450],
  ["M9", 218.000, 59.450],
  ["M9", 218.000, 64.450],
  ["M9", 218.000, 69.450],
  ["M9", 218.000, 74.450],
  ["M9", 218.000, 79.450],
  ["M9", 239.600, 159.450],
  ["M9", 239.600, 164.450],
  ["M9", 239.600, 169.450],
  ["M9", 239.600, 174.450],
  ["M9", 239.600, 179.450],
  ["M9", 234.200, 159.450],
  ["M9", 234.200, 164.450],
  ["M9", 234.200, 169.450],
  ["M9", 234.200, 174.450],
  ["M9", 234.200, 179.450],
  ["M9", 228.800, 159.450],
  ["M9", 228.800, 164.450],
  ["M9", 228.800, 169.450],
  ["M9", 228.800, 174.450],
  ["M9", 228.800, 179.450],
  ["M9", 223.400, 159.450],
  ["M9", 223.400, 164.450],
  ["M9", 223.400, 169.450],
  ["M9", 223.400, 174.450],
  ["M9", 223.400, 179.450],
  ["M9", 218.000, 159.450],
  ["M9", 218.000, 164.450],
  ["M9", 218.000, 169.450],
  ["M9", 218.000, 174.450],
  ["M9", 218.000, 179.450],
  ["M9", 239.600, 259.450],
  ["M9", 239.600, 264.450],
  ["M9", 239.600, 269.450],
  ["M9", 239.600, 274.450],
  ["M9", 239.600, 279.450],
  ["M9", 234.200, 259.450],
  ["M9", 234.200, 264.450],
  ["M9", 234.200, 269.450],
  ["M9", 234.200, 274.450],
  ["M9", 234.200, 279.450],
  ["M9", 228.800, 259.450],
  ["M9", 228.800, 264.450],
  ["M9", 228.800, 269.450],
  ["M9", 228.800, 274.450],
  ["M9", 228.800, 279.450],
  ["M9", 223.400, 259.450],
  ["M9", 223.400, 264.450],
  ["M9", 223.400, 269.450],
  ["M9", 223.400, 274.450],
  ["M9", 223.400, 279.450],
  ["M9", 218.000, 259.450],
  ["M9", 218.000, 264.450],
  ["M9", 218.000, 269.450],
  ["M9", 218.000, 274.450],
  ["M9", 218.000, 279.450],
  ["M9", 288.200, 9.450],
  ["M9", 288.200, 14.450],
  ["M9", 288.200, 19.450],
  ["M9", 288.200, 24.450],
  ["M9", 288.200, 29.450],
  ["M9", 282.800, 9.450],
  ["M9", 282.800, 14.450],
  ["M9", 282.800, 19.450],
  ["M9", 282.800, 24.450],
  ["M9", 282.800, 29.450],
  ["M9", 277.400, 9.450],
  ["M9", 277.400, 14.450],
  ["M9", 277.400, 19.450],
  ["M9", 277.400, 24.450],
  ["M9", 277.400, 29.450],
  ["M9", 272.000, 9.450],
  ["M9", 272.000, 14.450],
  ["M9", 272.000, 19.450],
  ["M9", 272.000, 24.450],
  ["M9", 272.000, 29.450],
  ["M9", 288.200, 109.450],
  ["M9", 288.200, 114.450],
  ["M9", 288.200, 119.450],
  ["M9", 288.200, 124.450],
  ["M9", 288.200, 129.450],
  ["M9", 282.800, 109.450],
  ["M9", 282.800, 114.450],
  ["M9", 282.800, 119.450],
  ["M9", 282.800, 124.450],
  ["M9", 282.800, 129.450],
  ["M9", 277.400, 109.450],
  ["M9", 277.400, 114.450],
  ["M9", 277.400, 119.450],
  ["M9", 277.400, 124.450],
  ["M9", 277.400, 129.450],
  ["M9", 272.000, 109.450],
  ["M9", 272.000, 114.450],
  ["M9", 272.000, 119.450],
  ["M9", 272.000, 124.450],
  ["M9", 272.000, 129.450],
  ["M9", 288.200, 209.450],
  ["M9", 288.200, 214.450],
  ["M9", 288.200, 219.450],
  ["M9", 288.200, 224.450],
  ["M9", 288.200, 229.450],
  ["M9", 282.800, 209.450],
  ["M9", 282.800, 214.450],
  ["M9", 282.800, 219.450],
  ["M9", 282.800, 224.450],
  ["M9", 282.800, 229.450],
  ["M9", 277.400, 209.450],
  ["M9", 277.400, 214.450],
  ["M9", 277.400, 219.450],
  ["M9", 277.400, 224.450],
  ["M9", 277.400, 229.450],
  ["M9", 272.000, 209.450],
  ["M9", 272.000, 214.450],
  ["M9", 272.000, 219.450],
  ["M9", 272.000, 224.450],
  ["M9", 272.000, 229.450]
]

# The scan port registers of the chains of top A shift in slot 1 and those of
# top B in slot 4, 2.5 ns apart, so no one mean arrival of scan_clk serves
# both. Each group's ports are timed against its own clock in shift.
[[timing.offset]]
name = [
  "u_slot1.g_chunk[2].u_data.q[7]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[134]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[145]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[157]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[187]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[166]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[171]$_DFF_P_",
  "u_attr_delay.g_stage[4].u_row.q[233]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[233]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[49]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[250]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[152]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[46]$_DFF_P_",
  "u_attr_delay.g_stage[4].u_row.q[123]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[167]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[200]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[180]$_DFF_P_",
  "u_attr_delay.g_stage[5].u_row.q[225]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[225]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[225]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[210]$_DFF_P_",
  "u_attr_delay.g_stage[6].u_row.q[243]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[211]$_DFF_P_",
  "u_attr_delay.g_stage[7].u_row.q[215]$_DFF_P_",
  "g_part[1].u_dist.u_scale.q[0]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[146]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[143]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[130]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[28]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[122]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[116]$_DFF_P_",
  "u_slot2.g_chunk[3].u_data.q[104]$_DFF_P_",
  "u_output.pp_data[523]$_DFFE_PP_",
  "u_output.g_record_reg[4].u_record.q[5]$_DFF_P_",
  "u_output.pp_data[6]$_DFFE_PP_",
  "u_output.g_entry[2].g_chunk[5].u_entry.q[0]$_DFF_P_",
  "u_output.g_entry[3].g_chunk[5].u_entry.q[0]$_DFF_P_",
  "u_output.g_entry[0].g_chunk[5].u_entry.q[23]$_DFF_P_",
  "u_output.g_entry[1].g_chunk[5].u_entry.q[23]$_DFF_P_",
  "u_output.g_record_reg[4].u_record.q[38]$_DFF_P_",
  "u_output.pp_data[60]$_DFFE_PP_",
  "u_output.pp_data[169]$_DFFE_PP_",
  "u_output.g_entry[2].g_chunk[4].u_entry.q[62]$_DFF_P_",
  "u_output.g_entry[0].g_chunk[5].u_entry.q[51]$_DFF_P_",
  "u_output.pp_data[761]$_DFFE_PP_",
  "u_output.g_record_reg[5].u_record.q[89]$_DFF_P_",
  "u_output.g_entry[0].g_chunk[5].u_entry.q[79]$_DFF_P_",
  "u_output.g_record_reg[7].u_record.q[65]$_DFF_P_",
  "u_output.pp_data[835]$_DFFE_PP_",
  "u_output.pp_data[445]$_DFFE_PP_",
  "u_output.ex_stage_data[979]$_DFFE_PP_",
  "u_output.ex_spare_data[986]$_DFFE_PP_",
  "u_output.pp_data[402]$_DFFE_PP_",
  "u_output.ex_spare_data[973]$_DFFE_PP_",
  "u_output.pp_data[771]$_DFFE_PP_",
  "u_output.pp_data[779]$_DFFE_PP_",
  "u_output.ex_spare_data[989]$_DFFE_PP_",
  "u_output.ex_data[990]$_DFFE_PP_",
  "u_output.ex_data[980]$_DFFE_PP_",
  "u_output.ex_data[952]$_DFFE_PP_",
  "u_output.ex_data[978]$_DFFE_PP_",
  "u_output.ex_data[1023]$_DFFE_PP_",
  "u_output.ex_data[851]$_DFFE_PP_",
  "u_output.ex_spare_data[1006]$_DFFE_PP_"
]
reason = "scan port registers of the two top shift groups, clocked in slots 1 and 4 of the stagger, 2.5 ns apart"

# rst_n is asynchronous. In functional mode its only load is the first stage
# of the hub's reset synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, released through the two-flop synchronizer of the clock hub"

# In test modes test_mode bypasses the synchronizer, and the tester drives
# rst_n as a test input, timed against scan_clk with the test port budget.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so rst_n acts on the next scan_clk edge as the interface specifies for test modes; only the synchronizer's unused first stage still samples it"

# Lockup latches at the chain crossings into later slots
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a period where a chain enters a group in a later slot"

# Scan flops, chains and lockup latches are added in layout. The partitions'
# scan inputs are tied low in the RTL and joined to the chains in layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_part*/scan_in*"]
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

# The root buffer feeds only the delay line, the loop and u_part0's
# staggered clock, which shift mode alone uses. The RTL has no scan chains,
# so no bench run can see an edge there at a port.
[[mutants.keep]]
module = "hb_clock_buffer"
reason = "drives the stagger line, the loop and u_part0's staggered clock, which no zero-delay run without scan chains can observe; the stagger simulation checks that u_part0's staggered edge follows scan_clk's rising edge at every corner"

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
