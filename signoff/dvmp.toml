include = "signoff/dvmp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dvmp.v"
def = "build/flow/final/dvmp.def"
gds = "build/flow/final/dvmp.gds"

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
