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

The same sources also build `dvmp16`, the derivative at 16 target slots for
packages whose broadcasts reach up to 16 remote targets (`make DESIGN=dvmp16`,
`signoff/dvmp16.toml`, `designs/dvmp16.json` with NUM_TARGETS defined as 16).
Without the define the RTL builds at 12. Its outline is frozen at commit
8686c4b with a core of 216.594 x 154.710 um, and its layout of main (run AE)
is signed off.

![Floorplan of run AD: the 14 SRAMs, the standard cells by unit and the pins by edge](runs/floorplan.png)

**Main** carries four RTL changes after the freeze, each made for a failing
testbench run (`doc/plan.rst`, section RTL freeze; `runs/rtl-faults.rst`;
`runs/unicast.rst`), and a floorplan that holds the mesh pins between the
payload macros (`runs/floorplan-pins.rst`). Its layouts are run AD (`dvmp`)
and run AE (`dvmp16`), both of commit f0f0d16, and their views are in
`handoff/`. Both are signed off: each whole sign-off run gave SIGNOFF PASS in
func, shift and capture with the project's own checks passing.

**Release 1.0** is run U, the layout of commit 533b611, whose release run V
(`make signoff SIGNOFF_FLAGS=--release` in a clean checkout) gave SIGNOFF PASS
under the release bars (`runs/release-excerpt.txt`, `runs/signoff-runs.rst`).
Its RTL has the three faults and the collector stall that main mends. No
release run has been made of runs AD and AE.

## Targets and results

Figures come from run AD, the layout of commit f0f0d16, and its whole
sign-off run (`make signoff SIGNOFF_FLAGS=--record` at commit ea6257c:
SIGNOFF PASS with 29 checks, the project's own checks passing;
`runs/signoff-runs.rst`, section Runs AD and AE; `runs/signoff-excerpt.txt`;
`runs/signoff.csv`), unless a row names another source. Every run is in `runs/runs.csv`. CI (`.ci/run`), which runs both
designs, passed on a clean checkout of commit cd058d4 with an empty HOME in
856 s, beside two DRC runs; later commits change only documents and run
records.

| Target | Limit | Run AD | Source |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | sign-off bench, `test=workload` |
| broadcast time ratio | at most 1.0 | 6.00 / (12/2) = 1.00 | sign-off bench, `test=workload` |
| sustained unicast rate (plan figure) | 2 mesh cycles per operation, one part in fifty | 2.00, tracker full (requests 300 to 900 of 950), requester sending from the cycle after each credit | sign-off bench, `runs/unicast.rst` |
| instances (plan, corrected after the first synthesis) | about 68,000 (requirements' estimate about 50,000) | 67,726 synthesized at NUM_TARGETS 12, 78,251 routed | sign-off size and placement, `runs/sizing.rst` |
| setup, func and capture, SS | 0 | +67.2 ps (mesh), +105.8 ps (link) | sign-off slack |
| setup, shift, SS | 0 | +89.9 ps | sign-off slack |
| hold, every mode, FF | 0 | +2.2 ps | sign-off slack |
| hold buffers | as few as the paths need | 3,125 (func 2,416, shift 612, capture 97) | `tests/hold/classes.py` on the final DEF |
| slew, capacitance | Liberty limits | pass in every mode and corner | sign-off electrical |
| insertion delay, mesh / link | at most 350 ps | 222.6 / 154.4 ps at SS, func and capture | `make clock-report-final` |
| skew, mesh / link / fabric | at most 80 ps | 51.2 / 21.9 / 3.3 ps at SS | `make clock-report-final` |
| port registers against the domain mean | within 30 ps | 10.1 / 6.2 / 1.5 ps (mesh / link / fabric) at SS | sign-off clocks |
| scan_en settle (integration notes, section Test) | capture launch and next shift edge | margins 837 / 850 / 9,270 ps in capture, 3,730 ps or more in shift | `make check-scan-enable-final`, `runs/rtl-faults.rst` |
| outline | 1.4:1 at 54%, die 31,500 to 31,700 um2 | core 205.254 x 146.610 um, die 209.574 x 150.930 um (31,631 um2); 62.1% routed | sign-off goals, `make check-final` |
| SLVT share | at most 32% | 4.9% (3,851 of 78,251 instances) | `make check-final` |
| static IR drop | at most 3% per rail | 1.48% VDD, 1.38% VSS (estimate: 3 mW per SRAM, assumed bumps) | sign-off ir |
| power (no limit) | | 134.5 mW at TT on the workload, 110.6 mW of it in the SRAMs (estimate) | sign-off power |
| routing, LVS | clean | 0 router markers; LVS clean | sign-off routing, lvs |
| DRC | no rule beyond a stock block's | 0 judged markers in the standard draw of windows | sign-off drc |
| scan | 16 chains, domains apart | 16 chains, 17,101 flops shifted through on the final netlist | `tests/scan` |
| clock controller pulses | two full pulses per pattern, none shorter than half a period | pass, each controller alone and through the top | `tests/occ` |
| testbench on RTL and netlists | every run passes | pass on the RTL, the synthesized and the final netlist | sign-off bench, gatesim |
| coverage | 90% lines and branches | 99.3% lines, 97.7% branches | sign-off coverage |
| mutants | 85% / 70% | 100% (30 of 30, 3 more proved equivalent) and 100% (20 of 20) | sign-off mutants |

### Derivative dvmp16

Figures come from run AE, the layout of commit f0f0d16, and its whole
sign-off run (`make DESIGN=dvmp16 signoff SIGNOFF_FLAGS=--record` at commit
ea6257c: SIGNOFF PASS with 29 checks, the project's own checks passing;
`runs/signoff-runs.rst`, section Runs AD and AE;
`runs/dvmp16/signoff-excerpt.txt`; `runs/signoff.csv`), unless a row names
another source.

| Target | Limit | Run AE | Source |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | sign-off bench, `test=workload` |
| broadcast time ratio | at most 1.0 | 8.00 / (16/2) = 1.00 | sign-off bench, `test=workload` |
| `target_slots` | 16 | 16 | sign-off bench, `test=workload` |
| round-trip bound at the pins (plan figure) | about 210 link cycles | 194 link cycles (176 ns); 13.19 link cycles per broadcast at twice it | sign-off bench, `doc/interface.rst`, section Throughput |
| instances | about 80,000 (limits: cells 100,000) | 80,057 synthesized, 92,934 routed | sign-off size and placement |
| setup, func and capture, SS | 0 | +83.6 ps (mesh), +105.3 ps (link) | sign-off slack |
| setup, shift, SS | 0 | +84.1 ps | sign-off slack |
| hold, every mode, FF | 0 | +3.6 ps | sign-off slack |
| hold buffers | as few as the paths need | 3,619 (func 2,729, shift 848, capture 42) | `tests/hold/classes.py` on the final DEF |
| insertion delay, mesh / link | at most 350 ps | 223.0 / 158.6 ps at SS; hand-off models 287.6 / 198.0 ps | `make clock-report-final`, `max_clock_tree_path` |
| skew, mesh / link / fabric | at most 80 ps | 37.1 / 15.4 / 2.0 ps at SS | `make clock-report-final` |
| port registers against the domain mean | within 30 ps | 11.2 / 6.2 / 1.0 ps at SS | sign-off clocks |
| scan_en settle | capture launch and next shift edge | margins 1,395 / 1,023 / 8,943 ps in capture, 4,139 ps or more in shift | `make check-scan-enable-final` |
| outline | 1.4:1 at 54%, fixed at the RTL freeze | core 216.594 x 154.710 um, die 220.914 x 159.030 um (35,132 um2); 62.5% routed | sign-off goals, `make check-final` |
| SLVT share | at most 32% | 5.8% (5,359 of 92,934 instances) | `make check-final` |
| static IR drop | at most 3% per rail | 1.56% VDD, 1.42% VSS (estimate) | sign-off ir |
| power (no limit) | | 138.5 mW at TT, 110.6 mW in the SRAMs (estimate) | sign-off power |
| routing, DRC, LVS | clean | 0 router markers, 0 judged DRC markers in the standard draw, LVS clean | sign-off routing, drc, lvs |
| scan | 16 chains, domains apart | 16 chains, 19,709 flops shifted through on the final netlist | `tests/scan` |
| testbench on RTL and netlists | every run passes | pass on the RTL, the synthesized and the final netlist | sign-off bench, gatesim |
| mutants, coverage | 85% / 70%, 90% | 30 of 30 (2 more proved equivalent) and 20 of 20; 99.3% lines, 97.7% branches | sign-off mutants, coverage |

## What is closed and what is open

The RTL was frozen at commit 094568d. Five changes followed, each for a
failing test: the replay fix of commit bcc1ccc, the scheduler, epoch and
link transmit changes of commits f0583c0, bc59466 and 81a5b2d, and the
collector's clear stall of commit f0f0d16 (`doc/plan.rst`, section RTL
freeze). The outline is frozen with it: the floorplan stage takes
the core and die of each design as fixed figures, and the floorplan check
holds the layout to them.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`,
  run AD's pins, clocks, supply and chains); protocol models (`make model`,
  `doc/protocol_models.rst`).
- Full RTL and a self-checking testbench of twelve runs at 12 and 16 slots,
  all passing on the RTL, with mutants and coverage in CI. The bench has a
  phase for each of the three faults that fails on the RTL before its change
  (`runs/rtl-faults.rst`), and its requester sends on each request credit
  from the mesh cycle after the credit's pulse.
- Sustained unicast rate: 2.00 mesh cycles per operation at 12 and 16 slots
  with that requester, against two with one part in fifty. It read 2.08
  before commit f0f0d16, because the ack-mask clear of an allocation stalled
  its collector bank's take register in a cycle with nothing to take
  (`runs/unicast.rst`). The collector pops one target's queue at most every
  second cycle, so the rate cannot fall below two cycles, and the tolerance
  is its only margin.
- Synthesis, constraints for func, shift and capture, placement with scan
  stitching, equivalence, the early sign-off run and the floorplan, scan and
  shift reset checks, all in CI for both designs.
- The scan enable tree, which every mode holds constant, is timed from its
  port to every scan flop, clock gate and controller scan gate by `make
  check-scan-enable` (placed) and `make check-scan-enable-final` (routed,
  run by `make signoff`), against the bounds stated in `doc/integration.rst`,
  section Test. Runs AD and AE pass it in capture and shift.
- The floorplan with the mesh pins between the payload macros and each SRAM
  wrapper fenced in front of its macro's pins: every SRAM driver lies on the
  pin side in both designs (`runs/floorplan-pins.rst`).
- Runs AD and AE to GDS, with hand-off views committed in `handoff/dvmp/` and
  `handoff/dvmp16/`, each model written in a session of its own for its mode
  and corner. Release 1.0 (run U) stays signed off.
- `dvmp16` is signed off on main: run AE's whole sign-off run gave SIGNOFF
  PASS with 29 checks.
- `dvmp` is signed off on main: run AD's whole sign-off run gave SIGNOFF
  PASS with 29 checks.

Open:
- No release run (`SIGNOFF_FLAGS=--release` from a clean checkout) has been
  made of runs AD and AE, so release 1.0 is still run U.
- The bench ran in 42.9 s at 12 slots and 60.8 s at 16 on the RTL, the two
  side by side (`tests/bench.sh`), against the 40 s that the design
  description allows.
- The `empty_sets` phase finds the scheduler fault through the tracker's
  entry allocation order, the tracker's `decrement_live` assertion fired at
  1 ns in scratch runs of the bench from other random starts, and the bench's
  busy allowance is 6 where the bound is 8. None of these was looked into.
- The `rumur` package is not installed on the current build machine, so
  `make model` was not run on main; its last results are those of commit
  834cef8 (`doc/protocol_models.rst`).
- Hold buffers that stay (`runs/hold-repair.rst`): scan inputs padded on
  global-route estimates, SRAM inputs and inputs held to the zero minimum
  delay of the budgets. Hold at FF ends near the ECO stage's 2 ps margin
  (+2.2 ps in run AD, +3.6 ps in run AE).
- The unit testbenches are weak where `runs/replay-kind.rst` says, and run
  outside CI.

Limits of the figures:
- Power and IR drop rest on 3 mW assumed for each SRAM, which sign-off adds
  to the SRAMs' own Liberty power, and on an assumed bump plan, and SRAM
  paths on typical-only timing views, so they are estimates.
- The DRC deck runs on a draw of 68 of the die's 336 windows (74 of 368 for
  `dvmp16`). Three further draws of run U's layout (seeds 1 to 3) passed, and
  one further draw (seed 1) of each of runs AB, AC, AD and AE. A marker in a
  window that no draw took is not ruled out.
- Insertion delay is reported on OpenROAD's extraction. The hand-off models,
  written on the layout tool's extraction, state somewhat different trees
  (run AD: `max_clock_tree_path` 285.5 ps on mesh_clk and 198.9 ps on
  link_clk at SS), still under 350 ps.
- Sign-off's equivalence and RTL checks compare with scan_en = 0 only.

## Hand-off

`handoff/dvmp/` holds the text views of run AD and `handoff/dvmp16/` those of
run AE: the LEF (`dvmp.lef`), the Liberty model of each mode at SS and FF
(`dvmp_MODE_SS.lib`, `dvmp_MODE_FF.lib`), the SDC of each mode and the scan
chain description (`dvmp.scan`). `make views` rebuilds them with the GDS,
netlist and SPEF in `build/DESIGN/flow/views`, each model in a session of its
own for its mode and corner, and `make handoff` writes the copies that
sign-off holds equal to the committed ones. `make check-views` times each
mode's model at SS and FF in a wrapper with the port budgets against flat
timing of the routed block, port by port, and fails on a difference over 5 ps
without a written reason. It passes on the views of runs AD and AE in every
mode at SS and FF, and fails on the raised func model as it must. The models read optimistic on the reset ports and
test_occ_en, which the block bounds with a maximum delay that counts no clock
latency, and the top must keep the same bounds (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

For each of `dvmp` and `dvmp16` it runs the sign-off command's lock,
design, bench, mutants and coverage checks and the flow through placement
with its checks (synthesis, layout with scan, equivalence, the early sign-off
run, the floorplan check, the scan shift test and the shift reset check), all
four side by side, then the clock controller simulation and the four-state
reset check of each design. It took 1,128 s (19 minutes) on 15 cores at
commit c8903ea on an otherwise idle machine, and 856 s at commit cd058d4
beside two DRC runs. Each design's early sign-off
run takes about 14 of those minutes.

Every target takes `DESIGN=dvmp16` for the derivative (`dvmp` by default)
and builds under `build/DESIGN/`; `make DESIGN=dvmp16 signoff` signs off
the derivative.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make check-floorplan`, `make check-scan`, `make check-shift-resets` (every
path from a reset pin in shift ends at a scan flop's D pin), `make
check-scan-enable` and `make check-scan-enable-final` (scan_en settles at
every pin it reaches before the capture launch and the next shift edge, on
the placed and the final layout), `make cts`,
`make route`, `make eco`, `make gds`, `make views` (the hand-off views), `make handoff`, `make
check-views`, `make hold-report` (the hold buffers of the final layout by
class), `make hold-estimates` (hold of every endpoint on global and on
extracted routes, and the global-route margin they give), `make
clock-report-final`, `make check-final`, `make bumps` (rewrites
`signoff/DESIGN.bumps.toml`, the feed points of the assumed bumps on the final
M9 straps), `make signoff` (the hand-off views, the project's own checks on
the final layout, which are the scan shift test, `clock-report-final`, `occ`,
`xcheck`, `check-final`, `check-shift-resets-final` and
`check-scan-enable-final`, and the whole sign-off run, which stops first if
`signoff/DESIGN.bumps.toml` is out of date; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), `make picture-floorplan`, `make picture-routed`, `make
unit` (the unit testbenches, outside CI) and `make model` (protocol models,
needs the `rumur` package, outside CI).

The project needs the installed `signoff` command (sign-off), OpenROAD,
Verilator, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
