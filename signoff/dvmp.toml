include = "signoff/dvmp.limits.toml"
design = "design.json"

# The layout folder can be moved with -D flow=FOLDER, for a run built apart.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dvmp.v"
def = "$flow/final/dvmp.def"
gds = "$flow/final/dvmp.gds"

# The package feeds each rail through bumps on a 50 um grid, VDD and VSS
# columns 25 um apart, with bump centres at 25, 75 and 125 um in y. Each bump
# is a 16 um pad over the M9 straps of its rail, and each strap under a pad is
# one source at the pad's centre. The block's pins cover every M9 strap over
# its whole length, which would show far less drop than the bumps give.
[power]
sources.VDD = [
  ["M9", 24.76, 25.0], ["M9", 67.96, 25.0], ["M9", 78.76, 25.0], ["M9", 121.96, 25.0], ["M9", 132.76, 25.0], ["M9", 175.96, 25.0],
  ["M9", 24.76, 75.0], ["M9", 67.96, 75.0], ["M9", 78.76, 75.0], ["M9", 121.96, 75.0], ["M9", 132.76, 75.0], ["M9", 175.96, 75.0],
  ["M9", 24.76, 125.0], ["M9", 67.96, 125.0], ["M9", 78.76, 125.0], ["M9", 121.96, 125.0], ["M9", 132.76, 125.0], ["M9", 175.96, 125.0],
]
sources.VSS = [
  ["M9", 48.96, 25.0], ["M9", 92.16, 25.0], ["M9", 102.96, 25.0], ["M9", 146.16, 25.0], ["M9", 156.96, 25.0], ["M9", 200.16, 25.0],
  ["M9", 48.96, 75.0], ["M9", 92.16, 75.0], ["M9", 102.96, 75.0], ["M9", 146.16, 75.0], ["M9", 156.96, 75.0], ["M9", 200.16, 75.0],
  ["M9", 48.96, 125.0], ["M9", 92.16, 125.0], ["M9", 102.96, 125.0], ["M9", 146.16, 125.0], ["M9", 156.96, 125.0], ["M9", 200.16, 125.0],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Each clock controller keeps a handshake flop pair on the clock that its mode
# does not select, so every mode defines all four clocks. These entries give
# the other mode's clocks the same periods and uncertainties.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["mesh_clk"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["link_clk"]
modes = ["shift"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Scan ports carry data only in shift. In func and capture they are timed
# against their chain's clock with a budget of a tenth of a mesh period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; scan_out is tied low in the RTL"
