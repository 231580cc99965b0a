include = ["signoff/dvmp16.limits.toml", "signoff/dvmp16.bumps.toml"]
design = "designs/dvmp16.json"

# The layout folder can be moved with -D flow=FOLDER, for a run built apart.
[vars]
flow = "build/dvmp16/flow"

[files]
synth = "$flow/synth/dvmp.v"
def = "$flow/final/dvmp.def"
gds = "$flow/final/dvmp.gds"

# The package feeds each rail through bumps on a 50 um grid, VDD columns at
# 25 um and every 50 um after, VSS columns 25 um to their right, and rows at
# 25, 75 and 125 um. Each bump is a 16 um pad over the M9 straps of its rail,
# and feeds each strap under it at five points along the pad. The points are
# in signoff/dvmp16.bumps.toml, written from the routed DEF by flow/bumps.py. The
# block's pins cover every M9 strap over its whole length, which would show
# far less drop than the bumps give.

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

[[allow]]
what = "unread_input"
names = ["mesh_req_flit[4]", "mesh_req_flit[5]", "mesh_req_flit[6]", "link0_rx_flit[44]", "link0_rx_flit[45]", "link0_rx_flit[46]", "link0_rx_flit[47]", "link0_rx_flit[48]", "link0_rx_flit[49]", "link0_rx_flit[50]", "link0_rx_flit[51]", "link0_rx_flit[52]", "link0_rx_flit[53]", "link0_rx_flit[54]", "link0_rx_flit[55]", "link0_rx_flit[56]", "link0_rx_flit[57]", "link0_rx_flit[58]", "link0_rx_flit[59]", "link0_rx_flit[60]", "link0_rx_flit[61]", "link0_rx_flit[62]", "link0_rx_flit[63]", "link1_rx_flit[44]", "link1_rx_flit[45]", "link1_rx_flit[46]", "link1_rx_flit[47]", "link1_rx_flit[48]", "link1_rx_flit[49]", "link1_rx_flit[50]", "link1_rx_flit[51]", "link1_rx_flit[52]", "link1_rx_flit[53]", "link1_rx_flit[54]", "link1_rx_flit[55]", "link1_rx_flit[56]", "link1_rx_flit[57]", "link1_rx_flit[58]", "link1_rx_flit[59]", "link1_rx_flit[60]", "link1_rx_flit[61]", "link1_rx_flit[62]", "link1_rx_flit[63]", "ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "reserved request bits 6:4 and receive flit bits 63:44 are ignored, as the interface specification gives them; htrans[0] (NONSEQ against SEQ) changes nothing for single register accesses; hwdata bits 31:26 lie outside every writable register field (at 16 target slots the target masks take bits 15:0)"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link*.u_link_tx.sent_gray", "u_link*.u_link_rx.count_gray", "u_link*.u_tx_fifo.write_gray", "u_link*.u_tx_fifo.read_gray"]
reason = "Gray-coded counts and FIFO pointers, each moving one step a source cycle, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.u_link_rx.status_crossing"]
reason = "target status stepped one state a link cycle along ready, warning, busy, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.u_ack_ahead_cross.toggle", "u_link*.u_link_error_cross.toggle", "u_link*.u_credit_overrun_cross.toggle"]
reason = "error events cross as toggles held for two link cycles, turned into pulses in the mesh domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl_*.flag_raised", "u_*_partner_*.ack"]
reason = "reset handshake: level flags and acknowledgments, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_mesh.u_regs.reg_ack", "u_mesh.u_regs.irq"]
reason = "register access handshake, four-phase request and acknowledgment, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reg_addr", "u_ahb.reg_wdata", "u_ahb.reg_write"]
reason = "held stable while the request is up; the mesh side captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mesh.u_regs.reg_rdata"]
reason = "held stable while the acknowledgment is up; the bridge captures it on the synchronized acknowledgment"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_*.occ_func_enable"]
gated_by = ["test_mode"]
reason = "clock controller: the functional gate's state crosses into the scan_clk side of the glitch-free switch; test_mode is static and clears it in func"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_en"]
reason = "static test control, synchronized into each clock controller"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.data_phase"]
reason = "the AHB-Lite pin registers take the reset pin itself, so that hreadyout is high while fab_rst_n is low and an access in the first cycles after it rises is held with wait states; a release close to a clock edge leaves either the reset value or the idle next value, both of which keep hreadyout high with no transfer pending"

[[crossing]]
scheme = "reset"
from = ["mesh_rst_n", "link_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset port into its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["mesh_rst_n", "link_rst_n", "fab_rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the tester drives each domain's reset straight from its pin and holds it through each pattern"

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

# hand-off views of the release, committed in handoff/dvmp16/ and rebuilt by make
# views and make handoff from the final layout
[[rebuilt]]
committed = "handoff/dvmp16/*.lib"
built = "$flow/handoff/*.lib"

[[rebuilt]]
committed = "handoff/dvmp16/*.lef"
built = "$flow/handoff/*.lef"

[[rebuilt]]
committed = "handoff/dvmp16/*.sdc"
built = "$flow/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/dvmp16/*.scan"
built = "$flow/handoff/*.scan"
