# Zoanthid-DVMP: DVM message proxy

`dvmp` is the DVM message proxy of a four-compute-die Arm server processor, one
per compute die. It takes TLB and cache maintenance operations from the local
mesh as CHI DVM flits, holds each in one of 256 tracker entries, copies it to
every remote target of its class over two die-to-die link ports, collects one
acknowledgment per target, and returns a completion. A SYNC completes only
once every target has acknowledged every older operation. Each target has a
rate limiter with the minimum-gap and window rules of the trigger throttle in
"The Central Trigger Control System of the CMS Experiment at CERN", section
3.3. The block is one flat ASAP7 design with 14 SRAM macros, clocked at 1.0
GHz (mesh), 1.1 GHz (link) and 250 MHz (AHB-Lite configuration), and is timed
in functional, scan shift and capture modes. Its plan, interface and review
are in `doc/`, its runs in `runs/`, and the tools behind each step in
`tools/README.rst`.


![Floorplan of run T: the 14 SRAMs, the standard cells by unit and the pins by edge](runs/floorplan.png)

Release 1.0 is not signed off. Run Q, the release run of run P's layout
(`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit
c0ca3ae), gave SIGNOFF PASS under the release bars, with the project's own
checks passing. The unit testbenches then showed that this RTL sends a
replayed SYNC as an operation, which the top-level testbench had not
exercised (`runs/replay-kind.rst`), so run Q is not the release. Commit
bcc1ccc fixes the RTL, and the top-level `retry` run now replays SYNCs and
fails on the old RTL.

Run T is the layout of the fixed RTL at commit 29cdf8b. It also takes the
shift constraints that give the reset pins no hold check, after run R's shift
hold repair padded the link reset until capture missed its bound, and the
transmit FIFOs 20 um from the middle, after run S failed the floorplan check
(`runs/signoff-runs.rst`, runs R to T). Run T routed without a router marker and
meets setup and hold in every mode in the flow. Its whole sign-off run (`make
signoff SIGNOFF_FLAGS=--record` in its clean checkout, brought forward to
commit 83642cf, which adds its hand-off views) had not ended when this was
written. By then 23 checks had passed, among them slack (setup and hold
in every mode at SS and FF), electrical, ir, routing, lvs, rebuilt, bench,
gatesim and mutants, and drc had failed on 2 markers of rule V0.M1.AUX.3,
the router fault that run M also left once. That miss stands in
`signoff/pending`. The clocks, sdc, constrained, exceptions, goals and
record checks had no verdict yet, and the run's figures were not yet
written, so no sign-off figure of run T is given here. An ECO of the two
markers, run T's record run and then the release run come next.

## Targets and results

Sign-off figures come from run P, the layout of commit 7c5012b
(`runs/signoff-runs.rst`, `runs/signoff-excerpt.txt`,
`runs/hold-repair.rst`), whose RTL has the replay fault, and run Q repeated
them exactly at commit c0ca3ae. Run T's figures, of the layout of commit
29cdf8b, are those of the flow, of the project's own scripts and of the
sign-off checks that had passed at landing. Bench figures of the fixed RTL
come from CI on commit 29cdf8b. Every run is in `runs/runs.csv`. CI
(`.ci/run`) passed on a clean checkout of commit d37a20c with an empty HOME
in 978 s.

| Target | Limit | Run P (sign-off) | Run T (flow, own checks) | Source |
|---|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | 1.00 | bench `test=workload` |
| broadcast time ratio | at most 1.0 | 6.00 / (12/2) = 1.00 | 1.00 | bench `test=workload` |
| sustained unicast rate (plan figure) | 2 mesh cycles per operation | 1.75 at the request side | 1.75 | bench `test=workload`, `runs/unicast.rst` |
| instances (plan, corrected after the first synthesis) | about 68,000 (requirements' estimate about 50,000) | 67,581 synthesized at NUM_TARGETS 12, 79,139 routed | 79,190 routed | `runs/sizing.rst`, `make check-final` |
| setup, func and capture, SS | 0 | +71.6 ps func, +44.9 ps capture | +7.8 ps (mesh), +23.8 ps (link), flow; sign-off slack pass | sign-off; flow ECO stage |
| setup, shift, SS | 0 | +100.9 ps | +87.7 ps, flow; sign-off slack pass | sign-off; flow ECO stage |
| hold, every mode, FF | 0 | +3.0 ps | +5.3 ps, flow; sign-off slack pass | sign-off; flow ECO stage |
| hold buffers | as few as the paths need | 4,220 (run N: 8,156) | 4,365 | `make hold-report`, `runs/hold-repair.rst` |
| slew, capacitance | Liberty limits | pass in every mode | pass in every mode | sign-off |
| insertion delay, mesh / link | at most 350 ps | 220.1 / 148.5 ps at SS, func and capture | 228.1 / 153.5 ps at SS, func | `make clock-report-final` |
| skew, mesh / link / fabric | at most 80 ps | 39.3 / 18.1 / 2.8 ps at SS | 43.1 / 22.9 / 3.4 ps at SS, func | `make clock-report-final` |
| port registers against the domain mean | within 30 ps | 14.9 / 9.4 / 1.2 ps (mesh / link / fabric) at SS | not yet judged | sign-off |
| outline | 1.4:1 at 54%, die 31,500 to 31,700 um2 | core 205.254 x 146.610 um, die 209.574 x 150.930 um (31,631 um2); 54.0% at the floorplan, 62.2% routed | the same core and die; 62.3% routed | sign-off goals, `make check-final` |
| SLVT share | at most 32% | 6.1% (4,864 of 79,139 instances) | 5.1% (4,047 of 79,190) | `make check-final` |
| static IR drop | at most 3% per rail | 1.49% VDD, 1.43% VSS (estimate: 3 mW per SRAM, assumed bumps) | pass (figure not yet written) | sign-off |
| routing, LVS | clean | clean | 0 router markers; LVS clean | sign-off |
| DRC | no rule beyond a stock block's | 0 judged markers in the windows drawn, and in two further draws | 2 markers of V0.M1.AUX.3 (`signoff/pending`) | sign-off |
| scan | 16 chains, domains apart | 16 chains, 17,089 flops shifted through on the final netlist | the same, on run T's final netlist | `tests/scan` |
| clock controller pulses | two full pulses per pattern, none shorter than half a period | pass, each controller alone and through the top | pass in CI on 29cdf8b | `tests/occ` |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | pass in CI on 29cdf8b | sign-off, in CI |
| mutants | 85% / 70% | 100% and 100% | pass in CI on 29cdf8b | sign-off, in CI |

## What is closed and what is open

The RTL was frozen at commit 094568d, and one fix followed at commit bcc1ccc
(`doc/plan.rst`, section RTL freeze). The outline is frozen with it: the
floorplan stage takes the core (205.254 x 146.610 um) and die (209.574 x
150.930 um) as fixed figures, and the floorplan check holds the layout to
them.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`);
  protocol models (`make model`, `doc/protocol_models.rst`).
- Full RTL at NUM_TARGETS 12 and a self-checking testbench of twelve runs,
  all passing, with mutants and coverage in CI. The four unit testbenches
  (`make unit`, outside CI) pass on the current RTL.
- Synthesis, constraints for func, shift and capture, placement with scan
  stitching, equivalence, the early sign-off run and the floorplan, scan and
  shift reset checks, all in CI.
- Clock trees balanced in shift, per-mode repair, detailed routing, the ECO
  stage, the GDS merge and the hand-off views, for run P and for run T. Run
  T's views are committed in `handoff/`.
- On run P's layout (RTL with the replay fault): the whole `make signoff
  SIGNOFF_FLAGS=--record` run (SIGNOFF PASS, `runs/signoff.csv`) and the
  release run Q (SIGNOFF PASS under the release bars), each with the
  project's own checks passing.
- The planned size is corrected to the trial synthesis at 12 targets, about
  68,000 instances, from the requirements' estimate of about 50,000: no
  allowed NUM_TARGETS came near it (81,834, 95,970 and 123,198 instances at
  12, 16 and 24 before the storage clock gates, 68,294 at 12 after them),
  because the plan keeps the tracker and queue storage, about 10,000 flops,
  out of the macros. Nothing was padded or cut (`runs/sizing.rst`).

Open:
- Release 1.0. Run T, the layout of the fixed RTL, has no sign-off verdict
  yet, and its DRC fails on 2 markers of V0.M1.AUX.3 (`signoff/pending`),
  which an ECO of the routed database must remove. Its record run must then
  pass and write `runs/signoff.csv`, and the
  release run (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout)
  must then pass, before release 1.0 is declared. `make check-views` passes
  on its views. The documents give run T's pin places and
  pictures, and run P's sign-off figures elsewhere.
- Run T's flow timing leaves +7.8 ps of setup on a mesh path at SS, against
  run P's +44.9 ps at sign-off.
- Hold buffers that stay (`runs/hold-repair.rst`): scan inputs padded on
  global-route estimates that end 27 ps above zero, SRAM inputs that need
  about 19 ps more than one level of earlier clock gives, inputs held to the
  zero minimum delay of the budgets, and shift inputs into link registers,
  whose tree is balanced at SS and clocks after the mean at FF.
- The unit testbenches are weak where `runs/replay-kind.rst` says, and run
  outside CI.

Limits of the figures:
- Power and IR drop rest on 3 mW assumed for each SRAM, which sign-off adds
  to the SRAMs' own Liberty power, and on an assumed bump plan, and SRAM
  paths on typical-only timing views, so they are estimates.
- The DRC deck runs on a draw of 68 of the die's 336 windows. A marker in a
  window never drawn is not ruled out (run M left one, V0.M1.AUX.3). Two
  further draws of run P's layout passed.
- Insertion delay is reported on OpenROAD's extraction. The hand-off models,
  written on the layout tool's extraction, state longer trees (run P:
  `max_clock_tree_path` 283.1 ps on mesh_clk and 212.1 ps on link_clk at
  SS), still under 350 ps.
- Sign-off's equivalence and RTL checks compare with scan_en = 0 only.

## Hand-off

`handoff/` holds the text views of run T: the LEF (`dvmp.lef`), the Liberty
model of each mode at SS and FF (`dvmp_MODE_SS.lib`, `dvmp_MODE_FF.lib`), the
SDC of each mode and the scan chain description (`dvmp.scan`). `make views`
rebuilds them with the GDS, netlist and SPEF in `build/flow/views`, and `make
handoff` writes the copies that sign-off holds equal to the committed ones.
`make check-views` times each mode's model at SS and FF in a wrapper with the
port budgets against flat timing of the routed block, port by port, and
fails on a difference over 5 ps without a written reason. It passes on run
P's views and on run T's. The models read
optimistic on the reset ports and test_occ_en, which the block bounds with a
maximum delay that counts no clock latency, and the top must keep the same
bounds (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks beside the flow through placement with its checks (synthesis, layout
with scan, equivalence, the early sign-off run, the floorplan check, the
scan shift test and the shift reset check), then the clock controller
simulation and the four-state reset check. It takes 14 to 20 minutes on 15
cores.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make check-floorplan`, `make check-scan`, `make check-shift-resets` (every
path from a reset pin in shift ends at a scan flop's D pin), `make cts`,
`make route`, `make eco`, `make gds`, `make views` (the hand-off views), `make handoff`, `make
check-views`, `make hold-report` (the hold buffers of the final layout by
class), `make clock-report-final`, `make check-final`, `make bumps` (rewrites
`signoff/bumps.toml`, the feed points of the assumed bumps on the final M9
straps), `make signoff` (the hand-off views, the project's own checks on the
final layout and the whole sign-off run, which stops first if
`signoff/bumps.toml` is out of date; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), `make picture-floorplan`, `make picture-routed`, `make
unit` (the unit testbenches, outside CI) and `make model` (protocol models,
needs the `rumur` package, outside CI).

The project needs the installed `signoff` command (sign-off), OpenROAD,
Verilator, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
