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
# 7 x 5 bumps at 50 um from (18.777, 35.000) um; 18 VDD and 17 VSS
sources.VDD = [
  ["M9", 29.000, 25.000],
  ["M9", 29.000, 30.000],
  ["M9", 29.000, 35.000],
  ["M9", 29.000, 40.000],
  ["M9", 29.000, 45.000],
  ["M9", 23.000, 25.000],
  ["M9", 23.000, 30.000],
  ["M9", 23.000, 35.000],
  ["M9", 23.000, 40.000],
  ["M9", 23.000, 45.000],
  ["M9", 17.000, 25.000],
  ["M9", 17.000, 30.000],
  ["M9", 17.000, 35.000],
  ["M9", 17.000, 40.000],
  ["M9", 17.000, 45.000],
  ["M9", 11.000, 25.000],
  ["M9", 11.000, 30.000],
  ["M9", 11.000, 35.000],
  ["M9", 11.000, 40.000],
  ["M9", 11.000, 45.000],
  ["M9", 29.000, 125.000],
  ["M9", 29.000, 130.000],
  ["M9", 29.000, 135.000],
  ["M9", 29.000, 140.000],
  ["M9", 29.000, 145.000],
  ["M9", 23.000, 125.000],
  ["M9", 23.000, 130.000],
  ["M9", 23.000, 135.000],
  ["M9", 23.000, 140.000],
  ["M9", 23.000, 145.000],
  ["M9", 17.000, 125.000],
  ["M9", 17.000, 130.000],
  ["M9", 17.000, 135.000],
  ["M9", 17.000, 140.000],
  ["M9", 17.000, 145.000],
  ["M9", 11.000, 125.000],
  ["M9", 11.000, 130.000],
  ["M9", 11.000, 135.000],
  ["M9", 11.000, 140.000],
  ["M9", 11.000, 145.000],
  ["M9", 29.000, 225.000],
  ["M9", 29.000, 230.000],
  ["M9", 29.000, 235.000],
  ["M9", 29.000, 240.000],
  ["M9", 29.000, 245.000],
  ["M9", 23.000, 225.000],
  ["M9", 23.000, 230.000],
  ["M9", 23.000, 235.000],
  ["M9", 23.000, 240.000],
  ["M9", 23.000, 245.000],
  ["M9", 17.000, 225.000],
  ["M9", 17.000, 230.000],
  ["M9", 17.000, 235.000],
  ["M9", 17.000, 240.000],
  ["M9", 17.000, 245.000],
  ["M9", 11.000, 225.000],
  ["M9", 11.000, 230.000],
  ["M9", 11.000, 235.000],
  ["M9", 11.000, 240.000],
  ["M9", 11.000, 245.000],
  ["M9", 77.000, 75.000],
  ["M9", 77.000, 80.000],
  ["M9", 77.000, 85.000],
  ["M9", 77.000, 90.000],
  ["M9", 77.000, 95.000],
  ["M9", 71.000, 75.000],
  ["M9", 71.000, 80.000],
  ["M9", 71.000, 85.000],
  ["M9", 71.000, 90.000],
  ["M9", 71.000, 95.000],
  ["M9", 65.000, 75.000],
  ["M9", 65.000, 80.000],
  ["M9", 65.000, 85.000],
  ["M9", 65.000, 90.000],
  ["M9", 65.000, 95.000],
  ["M9", 59.000, 75.000],
  ["M9", 59.000, 80.000],
  ["M9", 59.000, 85.000],
  ["M9", 59.000, 90.000],
  ["M9", 59.000, 95.000],
  ["M9", 77.000, 175.000],
  ["M9", 77.000, 180.000],
  ["M9", 77.000, 185.000],
  ["M9", 77.000, 190.000],
  ["M9", 77.000, 195.000],
  ["M9", 71.000, 175.000],
  ["M9", 71.000, 180.000],
  ["M9", 71.000, 185.000],
  ["M9", 71.000, 190.000],
  ["M9", 71.000, 195.000],
  ["M9", 65.000, 175.000],
  ["M9", 65.000, 180.000],
  ["M9", 65.000, 185.000],
  ["M9", 65.000, 190.000],
  ["M9", 65.000, 195.000],
  ["M9", 59.000, 175.000],
  ["M9", 59.000, 180.000],
  ["M9", 59.000, 185.000],
  ["M9", 59.000, 190.000],
  ["M9", 59.000, 195.000],
  ["M9", 131.000, 25.000],
  ["M9", 131.000, 30.000],
  ["M9", 131.000, 35.000],
  ["M9", 131.000, 40.000],
  ["M9", 131.000, 45.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 30.000],
  ["M9", 125.000, 35.000],
  ["M9", 125.000, 40.000],
  ["M9", 125.000, 45.000],
  ["M9", 119.000, 25.000],
  ["M9", 119.000, 30.000],
  ["M9", 119.000, 35.000],
  ["M9", 119.000, 40.000],
  ["M9", 119.000, 45.000],
  ["M9", 113.000, 25.000],
  ["M9", 113.000, 30.000],
  ["M9", 113.000, 35.000],
  ["M9", 113.000, 40.000],
  ["M9", 113.000, 45.000],
  ["M9", 107.000, 25.000],
  ["M9", 107.000, 30.000],
  ["M9", 107.000, 35.000],
  ["M9", 107.000, 40.000],
  ["M9", 107.000, 45.000],
  ["M9", 131.000, 125.000],
  ["M9", 131.000, 130.000],
  ["M9", 131.000, 135.000],
  ["M9", 131.000, 140.000],
  ["M9", 131.000, 145.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 130.000],
  ["M9", 125.000, 135.000],
  ["M9", 125.000, 140.000],
  ["M9", 125.000, 145.000],
  ["M9", 119.000, 125.000],
  ["M9", 119.000, 130.000],
  ["M9", 119.000, 135.000],
  ["M9", 119.000, 140.000],
  ["M9", 119.000, 145.000],
  ["M9", 113.000, 125.000],
  ["M9", 113.000, 130.000],
  ["M9", 113.000, 135.000],
  ["M9", 113.000, 140.000],
  ["M9", 113.000, 145.000],
  ["M9", 107.000, 125.000],
  ["M9", 107.000, 130.000],
  ["M9", 107.000, 135.000],
  ["M9", 107.000, 140.000],
  ["M9", 107.000, 145.000],
  ["M9", 131.000, 225.000],
  ["M9", 131.000, 230.000],
  ["M9", 131.000, 235.000],
  ["M9", 131.000, 240.000],
  ["M9", 131.000, 245.000],
  ["M9", 125.000, 225.000],
  ["M9", 125.000, 230.000],
  ["M9", 125.000, 235.000],
  ["M9", 125.000, 240.000],
  ["M9", 125.000, 245.000],
  ["M9", 119.000, 225.000],
  ["M9", 119.000, 230.000],
  ["M9", 119.000, 235.000],
  ["M9", 119.000, 240.000],
  ["M9", 119.000, 245.000],
  ["M9", 113.000, 225.000],
  ["M9", 113.000, 230.000],
  ["M9", 113.000, 235.000],
  ["M9", 113.000, 240.000],
  ["M9", 113.000, 245.000],
  ["M9", 107.000, 225.000],
  ["M9", 107.000, 230.000],
  ["M9", 107.000, 235.000],
  ["M9", 107.000, 240.000],
  ["M9", 107.000, 245.000],
  ["M9", 179.000, 75.000],
  ["M9", 179.000, 80.000],
  ["M9", 179.000, 85.000],
  ["M9", 179.000, 90.000],
  ["M9", 179.000, 95.000],
  ["M9", 173.000, 75.000],
  ["M9", 173.000, 80.000],
  ["M9", 173.000, 85.000],
  ["M9", 173.000, 90.000],
  ["M9", 173.000, 95.000],
  ["M9", 167.000, 75.000],
  ["M9", 167.000, 80.000],
  ["M9", 167.000, 85.000],
  ["M9", 167.000, 90.000],
  ["M9", 167.000, 95.000],
  ["M9", 161.000, 75.000],
  ["M9", 161.000, 80.000],
  ["M9", 161.000, 85.000],
  ["M9", 161.000, 90.000],
  ["M9", 161.000, 95.000],
  ["M9", 179.000, 175.000],
  ["M9", 179.000, 180.000],
  ["M9", 179.000, 185.000],
  ["M9", 179.000, 190.000],
  ["M9", 179.000, 195.000],
  ["M9", 173.000, 175.000],
  ["M9", 173.000, 180.000],
  ["M9", 173.000, 185.000],
  ["M9", 173.000, 190.000],
  ["M9", 173.000, 195.000],
  ["M9", 167.000, 175.000],
  ["M9", 167.000, 180.000],
  ["M9", 167.000, 185.000],
  ["M9", 167.000, 190.000],
  ["M9", 167.000, 195.000],
  ["M9", 161.000, 175.000],
  ["M9", 161.000, 180.000],
  ["M9", 161.000, 185.000],
  ["M9", 161.000, 190.000],
  ["M9", 161.000, 195.000],
  ["M9", 227.000, 25.000],
  ["M9", 227.000, 30.000],
  ["M9", 227.000, 35.000],
  ["M9", 227.000, 40.000],
  ["M9", 227.000, 45.000],
  ["M9", 221.000, 25.000],
  ["M9", 221.000, 30.000],
  ["M9", 221.000, 35.000],
  ["M9", 221.000, 40.000],
  ["M9", 221.000, 45.000],
  ["M9", 215.000, 25.000],
  ["M9", 215.000, 30.000],
  ["M9", 215.000, 35.000],
  ["M9", 215.000, 40.000],
  ["M9", 215.000, 45.000],
  ["M9", 209.000, 25.000],
  ["M9", 209.000, 30.000],
  ["M9", 209.000, 35.000],
  ["M9", 209.000, 40.000],
  ["M9", 209.000, 45.000],
  ["M9", 227.000, 125.000],
  ["M9", 227.000, 130.000],
  ["M9", 227.000, 135.000],
  ["M9", 227.000, 140.000],
  ["M9", 227.000, 145.000],
  ["M9", 221.000, 125.000],
  ["M9", 221.000, 130.000],
  ["M9", 221.000, 135.000],
  ["M9", 221.000, 140.000],
  ["M9", 221.000, 145.000],
  ["M9", 215.000, 125.000],
  ["M9", 215.000, 130.000],
  ["M9", 215.000, 135.000],
  ["M9", 215.000, 140.000],
  ["M9", 215.000, 145.000],
  ["M9", 209.000, 125.000],
  ["M9", 209.000, 130.000],
  ["M9", 209.000, 135.000],
  ["M9", 209.000, 140.000],
  ["M9", 209.000, 145.000],
  ["M9", 227.000, 225.000],
  ["M9", 227.000, 230.000],
  ["M9", 227.000, 235.000],
  ["M9", 227.000, 240.000],
  ["M9", 227.000, 245.000],
  ["M9", 221.000, 225.000],
  ["M9", 221.000, 230.000],
  ["M9", 221.000, 235.000],
  ["M9", 221.000, 240.000],
  ["M9", 221.000, 245.000],
  ["M9", 215.000, 225.000],
  ["M9", 215.000, 230.000],
  ["M9", 215.000, 235.000],
  ["M9", 215.000, 240.000],
  ["M9", 215.000, 245.000],
  ["M9", 209.000, 225.000],
  ["M9", 209.000, 230.000],
  ["M9", 209.000, 235.000],
  ["M9", 209.000, 240.000],
  ["M9", 209.000, 245.000],
  ["M9", 281.000, 75.000],
  ["M9", 281.000, 80.000],
  ["M9", 281.000, 85.000],
  ["M9", 281.000, 90.000],
  ["M9", 281.000, 95.000],
  ["M9", 275.000, 75.000],
  ["M9", 275.000, 80.000],
  ["M9", 275.000, 85.000],
  ["M9", 275.000, 90.000],
  ["M9", 275.000, 95.000],
  ["M9", 269.000, 75.000],
  ["M9", 269.000, 80.000],
  ["M9", 269.000, 85.000],
  ["M9", 269.000, 90.000],
  ["M9", 269.000, 95.000],
  ["M9", 263.000, 75.000],
  ["M9", 263.000, 80.000],
  ["M9", 263.000, 85.000],
  ["M9", 263.000, 90.000],
  ["M9", 263.000, 95.000],
  ["M9", 257.000, 75.000],
  ["M9", 257.000, 80.000],
  ["M9", 257.000, 85.000],
  ["M9", 257.000, 90.000],
  ["M9", 257.000, 95.000],
  ["M9", 281.000, 175.000],
  ["M9", 281.000, 180.000],
  ["M9", 281.000, 185.000],
  ["M9", 281.000, 190.000],
  ["M9", 281.000, 195.000],
  ["M9", 275.000, 175.000],
  ["M9", 275.000, 180.000],
  ["M9", 275.000, 185.000],
  ["M9", 275.000, 190.000],
  ["M9", 275.000, 195.000],
  ["M9", 269.000, 175.000],
  ["M9", 269.000, 180.000],
  ["M9", 269.000, 185.000],
  ["M9", 269.000, 190.000],
  ["M9", 269.000, 195.000],
  ["M9", 263.000, 175.000],
  ["M9", 263.000, 180.000],
  ["M9", 263.000, 185.000],
  ["M9", 263.000, 190.000],
  ["M9", 263.000, 195.000],
  ["M9", 257.000, 175.000],
  ["M9", 257.000, 180.000],
  ["M9", 257.000, 185.000],
  ["M9", 257.000, 190.000],
  ["M9", 257.000, 195.000],
  ["M9", 329.000, 25.000],
  ["M9", 329.000, 30.000],
  ["M9", 329.000, 35.000],
  ["M9", 329.000, 40.000],
  ["M9", 329.000, 45.000],
  ["M9", 323.000, 25.000],
  ["M9", 323.000, 30.000],
  ["M9", 323.000, 35.000],
  ["M9", 323.000, 40.000],
  ["M9", 323.000, 45.000],
  ["M9", 317.000, 25.000],
  ["M9", 317.000, 30.000],
  ["M9", 317.000, 35.000],
  ["M9", 317.000, 40.000],
  ["M9", 317.000, 45.000],
  ["M9", 311.000, 25.000],
  ["M9", 311.000, 30.000],
  ["M9", 311.000, 35.000],
  ["M9", 311.000, 40.000],
  ["M9", 311.000, 45.000],
  ["M9", 329.000, 125.000],
  ["M9", 329.000, 130.000],
  ["M9", 329.000, 135.000],
  ["M9", 329.000, 140.000],
  ["M9", 329.000, 145.000],
  ["M9", 323.000, 125.000],
  ["M9", 323.000, 130.000],
  ["M9", 323.000, 135.000],
  ["M9", 323.000, 140.000],
  ["M9", 323.000, 145.000],
  ["M9", 317.000, 125.000],
  ["M9", 317.000, 130.000],
  ["M9", 317.000, 135.000],
  ["M9", 317.000, 140.000],
  ["M9", 317.000, 145.000],
  ["M9", 311.000, 125.000],
  ["M9", 311.000, 130.000],
  ["M9", 311.000, 135.000],
  ["M9", 311.000, 140.000],
  ["M9", 311.000, 145.000],
  ["M9", 329.000, 225.000],
  ["M9", 329.000, 230.000],
  ["M9", 329.000, 235.000],
  ["M9", 329.000, 240.000],
  ["M9", 329.000, 245.000],
  ["M9", 323.000, 225.000],
  ["M9", 323.000, 230.000],
  ["M9", 323.000, 235.000],
  ["M9", 323.000, 240.000],
  ["M9", 323.000, 245.000],
  ["M9", 317.000, 225.000],
  ["M9", 317.000, 230.000],
  ["M9", 317.000, 235.000],
  ["M9", 317.000, 240.000],
  ["M9", 317.000, 245.000],
  ["M9", 311.000, 225.000],
  ["M9", 311.000, 230.000],
  ["M9", 311.000, 235.000],
  ["M9", 311.000, 240.000],
  ["M9", 311.000, 245.000]
]
sources.VSS = [
  ["M9", 26.000, 75.000],
  ["M9", 26.000, 80.000],
  ["M9", 26.000, 85.000],
  ["M9", 26.000, 90.000],
  ["M9", 26.000, 95.000],
  ["M9", 20.000, 75.000],
  ["M9", 20.000, 80.000],
  ["M9", 20.000, 85.000],
  ["M9", 20.000, 90.000],
  ["M9", 20.000, 95.000],
  ["M9", 14.000, 75.000],
  ["M9", 14.000, 80.000],
  ["M9", 14.000, 85.000],
  ["M9", 14.000, 90.000],
  ["M9", 14.000, 95.000],
  ["M9", 8.000, 75.000],
  ["M9", 8.000, 80.000],
  ["M9", 8.000, 85.000],
  ["M9", 8.000, 90.000],
  ["M9", 8.000, 95.000],
  ["M9", 26.000, 175.000],
  ["M9", 26.000, 180.000],
  ["M9", 26.000, 185.000],
  ["M9", 26.000, 190.000],
  ["M9", 26.000, 195.000],
  ["M9", 20.000, 175.000],
  ["M9", 20.000, 180.000],
  ["M9", 20.000, 185.000],
  ["M9", 20.000, 190.000],
  ["M9", 20.000, 195.000],
  ["M9", 14.000, 175.000],
  ["M9", 14.000, 180.000],
  ["M9", 14.000, 185.000],
  ["M9", 14.000, 190.000],
  ["M9", 14.000, 195.000],
  ["M9", 8.000, 175.000],
  ["M9", 8.000, 180.000],
  ["M9", 8.000, 185.000],
  ["M9", 8.000, 190.000],
  ["M9", 8.000, 195.000],
  ["M9", 80.000, 25.000],
  ["M9", 80.000, 30.000],
  ["M9", 80.000, 35.000],
  ["M9", 80.000, 40.000],
  ["M9", 80.000, 45.000],
  ["M9", 74.000, 25.000],
  ["M9", 74.000, 30.000],
  ["M9", 74.000, 35.000],
  ["M9", 74.000, 40.000],
  ["M9", 74.000, 45.000],
  ["M9", 68.000, 25.000],
  ["M9", 68.000, 30.000],
  ["M9", 68.000, 35.000],
  ["M9", 68.000, 40.000],
  ["M9", 68.000, 45.000],
  ["M9", 62.000, 25.000],
  ["M9", 62.000, 30.000],
  ["M9", 62.000, 35.000],
  ["M9", 62.000, 40.000],
  ["M9", 62.000, 45.000],
  ["M9", 80.000, 125.000],
  ["M9", 80.000, 130.000],
  ["M9", 80.000, 135.000],
  ["M9", 80.000, 140.000],
  ["M9", 80.000, 145.000],
  ["M9", 74.000, 125.000],
  ["M9", 74.000, 130.000],
  ["M9", 74.000, 135.000],
  ["M9", 74.000, 140.000],
  ["M9", 74.000, 145.000],
  ["M9", 68.000, 125.000],
  ["M9", 68.000, 130.000],
  ["M9", 68.000, 135.000],
  ["M9", 68.000, 140.000],
  ["M9", 68.000, 145.000],
  ["M9", 62.000, 125.000],
  ["M9", 62.000, 130.000],
  ["M9", 62.000, 135.000],
  ["M9", 62.000, 140.000],
  ["M9", 62.000, 145.000],
  ["M9", 80.000, 225.000],
  ["M9", 80.000, 230.000],
  ["M9", 80.000, 235.000],
  ["M9", 80.000, 240.000],
  ["M9", 80.000, 245.000],
  ["M9", 74.000, 225.000],
  ["M9", 74.000, 230.000],
  ["M9", 74.000, 235.000],
  ["M9", 74.000, 240.000],
  ["M9", 74.000, 245.000],
  ["M9", 68.000, 225.000],
  ["M9", 68.000, 230.000],
  ["M9", 68.000, 235.000],
  ["M9", 68.000, 240.000],
  ["M9", 68.000, 245.000],
  ["M9", 62.000, 225.000],
  ["M9", 62.000, 230.000],
  ["M9", 62.000, 235.000],
  ["M9", 62.000, 240.000],
  ["M9", 62.000, 245.000],
  ["M9", 128.000, 75.000],
  ["M9", 128.000, 80.000],
  ["M9", 128.000, 85.000],
  ["M9", 128.000, 90.000],
  ["M9", 128.000, 95.000],
  ["M9", 122.000, 75.000],
  ["M9", 122.000, 80.000],
  ["M9", 122.000, 85.000],
  ["M9", 122.000, 90.000],
  ["M9", 122.000, 95.000],
  ["M9", 116.000, 75.000],
  ["M9", 116.000, 80.000],
  ["M9", 116.000, 85.000],
  ["M9", 116.000, 90.000],
  ["M9", 116.000, 95.000],
  ["M9", 110.000, 75.000],
  ["M9", 110.000, 80.000],
  ["M9", 110.000, 85.000],
  ["M9", 110.000, 90.000],
  ["M9", 110.000, 95.000],
  ["M9", 128.000, 175.000],
  ["M9", 128.000, 180.000],
  ["M9", 128.000, 185.000],
  ["M9", 128.000, 190.000],
  ["M9", 128.000, 195.000],
  ["M9", 122.000, 175.000],
  ["M9", 122.000, 180.000],
  ["M9", 122.000, 185.000],
  ["M9", 122.000, 190.000],
  ["M9", 122.000, 195.000],
  ["M9", 116.000, 175.000],
  ["M9", 116.000, 180.000],
  ["M9", 116.000, 185.000],
  ["M9", 116.000, 190.000],
  ["M9", 116.000, 195.000],
  ["M9", 110.000, 175.000],
  ["M9", 110.000, 180.000],
  ["M9", 110.000, 185.000],
  ["M9", 110.000, 190.000],
  ["M9", 110.000, 195.000],
  ["M9", 176.000, 25.000],
  ["M9", 176.000, 30.000],
  ["M9", 176.000, 35.000],
  ["M9", 176.000, 40.000],
  ["M9", 176.000, 45.000],
  ["M9", 170.000, 25.000],
  ["M9", 170.000, 30.000],
  ["M9", 170.000, 35.000],
  ["M9", 170.000, 40.000],
  ["M9", 170.000, 45.000],
  ["M9", 164.000, 25.000],
  ["M9", 164.000, 30.000],
  ["M9", 164.000, 35.000],
  ["M9", 164.000, 40.000],
  ["M9", 164.000, 45.000],
  ["M9", 158.000, 25.000],
  ["M9", 158.000, 30.000],
  ["M9", 158.000, 35.000],
  ["M9", 158.000, 40.000],
  ["M9", 158.000, 45.000],
  ["M9", 176.000, 125.000],
  ["M9", 176.000, 130.000],
  ["M9", 176.000, 135.000],
  ["M9", 176.000, 140.000],
  ["M9", 176.000, 145.000],
  ["M9", 170.000, 125.000],
  ["M9", 170.000, 130.000],
  ["M9", 170.000, 135.000],
  ["M9", 170.000, 140.000],
  ["M9", 170.000, 145.000],
  ["M9", 164.000, 125.000],
  ["M9", 164.000, 130.000],
  ["M9", 164.000, 135.000],
  ["M9", 164.000, 140.000],
  ["M9", 164.000, 145.000],
  ["M9", 158.000, 125.000],
  ["M9", 158.000, 130.000],
  ["M9", 158.000, 135.000],
  ["M9", 158.000, 140.000],
  ["M9", 158.000, 145.000],
  ["M9", 176.000, 225.000],
  ["M9", 176.000, 230.000],
  ["M9", 176.000, 235.000],
  ["M9", 176.000, 240.000],
  ["M9", 176.000, 245.000],
  ["M9", 170.000, 225.000],
  ["M9", 170.000, 230.000],
  ["M9", 170.000, 235.000],
  ["M9", 170.000, 240.000],
  ["M9", 170.000, 245.000],
  ["M9", 164.000, 225.000],
  ["M9", 164.000, 230.000],
  ["M9", 164.000, 235.000],
  ["M9", 164.000, 240.000],
  ["M9", 164.000, 245.000],
  ["M9", 158.000, 225.000],
  ["M9", 158.000, 230.000],
  ["M9", 158.000, 235.000],
  ["M9", 158.000, 240.000],
  ["M9", 158.000, 245.000],
  ["M9", 230.000, 75.000],
  ["M9", 230.000, 80.000],
  ["M9", 230.000, 85.000],
  ["M9", 230.000, 90.000],
  ["M9", 230.000, 95.000],
  ["M9", 224.000, 75.000],
  ["M9", 224.000, 80.000],
  ["M9", 224.000, 85.000],
  ["M9", 224.000, 90.000],
  ["M9", 224.000, 95.000],
  ["M9", 218.000, 75.000],
  ["M9", 218.000, 80.000],
  ["M9", 218.000, 85.000],
  ["M9", 218.000, 90.000],
  ["M9", 218.000, 95.000],
  ["M9", 212.000, 75.000],
  ["M9", 212.000, 80.000],
  ["M9", 212.000, 85.000],
  ["M9", 212.000, 90.000],
  ["M9", 212.000, 95.000],
  ["M9", 230.000, 175.000],
  ["M9", 230.000, 180.000],
  ["M9", 230.000, 185.000],
  ["M9", 230.000, 190.000],
  ["M9", 230.000, 195.000],
  ["M9", 224.000, 175.000],
  ["M9", 224.000, 180.000],
  ["M9", 224.000, 185.000],
  ["M9", 224.000, 190.000],
  ["M9", 224.000, 195.000],
  ["M9", 218.000, 175.000],
  ["M9", 218.000, 180.000],
  ["M9", 218.000, 185.000],
  ["M9", 218.000, 190.000],
  ["M9", 218.000, 195.000],
  ["M9", 212.000, 175.000],
  ["M9", 212.000, 180.000],
  ["M9", 212.000, 185.000],
  ["M9", 212.000, 190.000],
  ["M9", 212.000, 195.000],
  ["M9", 278.000, 25.000],
  ["M9", 278.000, 30.000],
  ["M9", 278.000, 35.000],
  ["M9", 278.000, 40.000],
  ["M9", 278.000, 45.000],
  ["M9", 272.000, 25.000],
  ["M9", 272.000, 30.000],
  ["M9", 272.000, 35.000],
  ["M9", 272.000, 40.000],
  ["M9", 272.000, 45.000],
  ["M9", 266.000, 25.000],
  ["M9", 266.000, 30.000],
  ["M9", 266.000, 35.000],
  ["M9", 266.000, 40.000],
  ["M9", 266.000, 45.000],
  ["M9", 260.000, 25.000],
  ["M9", 260.000, 30.000],
  ["M9", 260.000, 35.000],
  ["M9", 260.000, 40.000],
  ["M9", 260.000, 45.000],
  ["M9", 278.000, 125.000],
  ["M9", 278.000, 130.000],
  ["M9", 278.000, 135.000],
  ["M9", 278.000, 140.000],
  ["M9", 278.000, 145.000],
  ["M9", 272.000, 125.000],
  ["M9", 272.000, 130.000],
  ["M9", 272.000, 135.000],
  ["M9", 272.000, 140.000],
  ["M9", 272.000, 145.000],
  ["M9", 266.000, 125.000],
  ["M9", 266.000, 130.000],
  ["M9", 266.000, 135.000],
  ["M9", 266.000, 140.000],
  ["M9", 266.000, 145.000],
  ["M9", 260.000, 125.000],
  ["M9", 260.000, 130.000],
  ["M9", 260.000, 135.000],
  ["M9", 260.000, 140.000],
  ["M9", 260.000, 145.000],
  ["M9", 278.000, 225.000],
  ["M9", 278.000, 230.000],
  ["M9", 278.000, 235.000],
  ["M9", 278.000, 240.000],
  ["M9", 278.000, 245.000],
  ["M9", 272.000, 225.000],
  ["M9", 272.000, 230.000],
  ["M9", 272.000, 235.000],
  ["M9", 272.000, 240.000],
  ["M9", 272.000, 245.000],
  ["M9", 266.000, 225.000],
  ["M9", 266.000, 230.000],
  ["M9", 266.000, 235.000],
  ["M9", 266.000, 240.000],
  ["M9", 266.000, 245.000],
  ["M9", 260.000, 225.000],
  ["M9", 260.000, 230.000],
  ["M9", 260.000, 235.000],
  ["M9", 260.000, 240.000],
  ["M9", 260.000, 245.000],
  ["M9", 326.000, 75.000],
  ["M9", 326.000, 80.000],
  ["M9", 326.000, 85.000],
  ["M9", 326.000, 90.000],
  ["M9", 326.000, 95.000],
  ["M9", 320.000, 75.000],
  ["M9", 320.000, 80.000],
  ["M9", 320.000, 85.000],
  ["M9", 320.000, 90.000],
  ["M9", 320.000, 95.000],
  ["M9", 314.000, 75.000],
  ["M9", 314.000, 80.000],
  ["M9", 314.000, 85.000],
  ["M9", 314.000, 90.000],
  ["M9", 314.000, 95.000],
  ["M9", 308.000, 75.000],
  ["M9", 308.000, 80.000],
  ["M9", 308.000, 85.000],
  ["M9", 308.000, 90.000],
  ["M9", 308.000, 95.000],
  ["M9", 326.000, 175.000],
  ["M9", 326.000, 180.000],
  ["M9", 326.000, 185.000],
  ["M9", 326.000, 190.000],
  ["M9", 326.000, 195.000],
  ["M9", 320.000, 175.000],
  ["M9", 320.000, 180.000],
  ["M9", 320.000, 185.000],
  ["M9", 320.000, 190.000],
  ["M9", 320.000, 195.000],
  ["M9", 314.000, 175.000],
  ["M9", 314.000, 180.000],
  ["M9", 314.000, 185.000],
  ["M9", 314.000, 190.000],
  ["M9", 314.000, 195.000],
  ["M9", 308.000, 175.000],
  ["M9", 308.000, 180.000],
  ["M9", 308.000, 185.000],
  ["M9", 308.000, 190.000],
  ["M9", 308.000, 195.000]
]

# The scan port registers of the chains of top A shift in slot 1 and those of
# top B in slot 4, 2.5 ns apart, so no one mean arrival of scan_clk serves
# both. Each group's ports are timed against its own clock in shift. The
# list is the first and last flop of each chain, as the chain check writes
# it with --port-registers from the final netlists. These are functional
# registers, and an offset holds in every mode, so the project's port window
# check holds them to the port register window in func.
[[timing.offset]]
name = [
  "u_scale.g_entry[8].u_entry.q[19]$_DFF_P_",
  "u_scale.g_entry[4].u_entry.q[8]$_DFF_P_",
  "u_scale.g_entry[5].u_entry.q[8]$_DFF_P_",
  "u_scale.g_entry[19].u_entry.q[14]$_DFF_P_",
  "u_scale.g_entry[16].u_entry.q[14]$_DFF_P_",
  "u_scale.g_entry[4].u_entry.q[9]$_DFF_P_",
  "u_scale.g_entry[0].u_entry.q[9]$_DFF_P_",
  "u_scale.g_entry[5].u_entry.q[15]$_DFF_P_",
  "u_scale.g_entry[3].u_entry.q[15]$_DFF_P_",
  "u_scale.g_entry[4].u_entry.q[24]$_DFF_P_",
  "u_scale.g_entry[3].u_entry.q[24]$_DFF_P_",
  "g_part[2].u_dist.u_data.q[99]$_DFF_P_",
  "u_slot2.g_chunk[2].u_data.q[105]$_DFF_P_",
  "g_part[2].u_dist.frc_word[1]$_DFFE_PP_",
  "g_part[2].u_dist.frc_word[2]$_DFFE_PP_",
  "u_record.g_chunk[4].u_data.q[51]$_DFF_P_",
  "u_record.g_chunk[4].u_data.q[65]$_DFF_P_",
  "u_record.g_chunk[5].u_data.q[81]$_DFF_P_",
  "u_record.g_chunk[5].u_data.q[95]$_DFF_P_",
  "u_record.g_chunk[7].u_data.q[70]$_DFF_P_",
  "u_record.g_chunk[7].u_data.q[81]$_DFF_P_",
  "u_record.g_chunk[7].u_data.q[66]$_DFF_P_",
  "u_record.g_chunk[7].u_data.q[41]$_DFF_P_",
  "g_part[3].u_dist.frc_kind[0]$_DFFE_PP_",
  "u_record.g_chunk[7].u_data.q[45]$_DFF_P_",
  "u_record.g_chunk[6].u_data.q[38]$_DFF_P_",
  "u_record.g_chunk[6].u_data.q[104]$_DFF_P_",
  "u_record.g_chunk[6].u_data.q[33]$_DFF_P_",
  "u_record.g_chunk[7].u_data.q[33]$_DFF_P_",
  "u_record.g_chunk[7].u_data.q[0]$_DFF_P_",
  "u_record.g_chunk[6].u_data.q[27]$_DFF_P_",
  "g_part[3].u_dist.u_data.q[96]$_DFF_P_",
  "u_output.u_pp_port.u_port/q[3]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[567]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[575]$_DFFE_PP_",
  "u_output.u_pp_port.stage_data[661]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[175]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[190]$_DFFE_PP_",
  "u_output.u_pp_port.u_spare/q[678]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[609]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[75]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[95]$_DFFE_PP_",
  "u_output.u_pp_port.u_spare/q[632]$_DFFE_PP_",
  "u_output.u_pp_port.stage_data[604]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[199]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[857]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[375]$_DFFE_PP_",
  "u_output.g_entry[2].g_chunk[7].u_entry.q[73]$_DFF_P_",
  "u_output.u_pp_port.u_spare/q[951]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[924]$_DFFE_PP_",
  "u_output.u_ex_port.stage_data[954]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[397]$_DFFE_PP_",
  "u_output.u_pp_port.u_spare/q[907]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[901]$_DFFE_PP_",
  "u_output.u_ex_port.stage_data[948]$_DFFE_PP_",
  "u_output.u_ex_port.stage_data[943]$_DFFE_PP_",
  "u_output.u_pp_port.u_port/q[792]$_DFFE_PP_",
  "u_output.u_ex_port.u_spare/q[941]$_DFFE_PP_",
  "u_output.u_ex_port.u_port/q[931]$_DFFE_PP_",
  "u_output.u_ex_port.u_port/q[990]$_DFFE_PP_",
  "u_output.u_ex_port.u_port/q[937]$_DFFE_PP_",
  "u_output.u_ex_port.u_port/q[950]$_DFFE_PP_",
  "u_output.u_ex_port.u_port/q[932]$_DFFE_PP_",
  "u_output.u_ex_port.u_spare/q[989]$_DFFE_PP_",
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
hold = { scan_en = 0, "hb_partition/scan_in[0]" = 0, "hb_partition/scan_in[1]" = 0, "hb_partition/scan_in[2]" = 0, "hb_partition/scan_in[3]" = 0, "hb_partition/scan_in[4]" = 0, "hb_partition/scan_in[5]" = 0 }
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
