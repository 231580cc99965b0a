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
Without the define the RTL builds at 12. Its RTL is frozen at commit 8686c4b
with a core of 216.594 x 154.710 um, and its first full pass (run W) is
routed and signed off in every mode, but not closed: see below.


![Floorplan of run U: the 14 SRAMs, the standard cells by unit and the pins by edge](runs/floorplan.png)

**Release 1.0** is run U, the layout of commit 533b611: the RTL with the
replay fix of commit bcc1ccc, with signal wiring from M2 up. Its release run
V, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout that was built
at commit ac3b2a3 by `make gds views` and brought forward to commit b41190d,
which adds only the recorded figures, gave SIGNOFF PASS with 30 checks passed
under the release bars, the record check among them, with the project's own
checks passing (`runs/release-excerpt.txt`). That checkout's database, DEF
and views equal run U's byte for byte. At that commit `make views` rebuilds
the hand-off views, now kept in `handoff/dvmp/`, from that layout, and
sign-off holds them equal. Main's 12-slot RTL differs from release 1.0 by the limiter change
of commit 8686c4b, and main's flow by the hold repair settings of commits
b914707 and ac02565, so a layout of main is not release 1.0, which stays the
layout of commit 533b611 until the 12-slot block is signed off again. Run Q,
the earlier release run of run P's layout, also passed, but that RTL sends a
replayed SYNC as an operation (`runs/replay-kind.rst`), so it is not the
release.

## Targets and results

Figures come from run U, the layout of commit 533b611 (RTL of commit
bcc1ccc), and its whole sign-off run (`make signoff SIGNOFF_FLAGS=--record`,
SIGNOFF PASS with 29 checks; `runs/signoff-runs.rst`, section Run U;
`runs/signoff-excerpt.txt`; `runs/signoff.csv`), unless a row names another
source. Every run is in `runs/runs.csv`. CI (`.ci/run`), which now runs both
designs, passed on a clean checkout of commit c8903ea with an empty HOME in
1,128 s.

| Target | Limit | Run U | Source |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | sign-off bench, `test=workload` |
| broadcast time ratio | at most 1.0 | 6.00 / (12/2) = 1.00 | sign-off bench, `test=workload` |
| sustained unicast rate (plan figure) | 2 mesh cycles per operation, one part in fifty | 2.01, tracker full (requests 300 to 900 of 950) | sign-off bench, `runs/unicast.rst` |
| instances (plan, corrected after the first synthesis) | about 68,000 (requirements' estimate about 50,000) | 67,420 synthesized at NUM_TARGETS 12, 79,197 routed | sign-off size and placement, `runs/sizing.rst` |
| setup, func and capture, SS | 0 | +20.4 ps (mesh), +23.3 ps (link) | sign-off slack |
| setup, shift, SS | 0 | +90.6 ps | sign-off slack |
| hold, every mode, FF | 0 | +4.8 ps | sign-off slack |
| hold buffers | as few as the paths need | 4,373 | `tests/hold/classes.py` on the final DEF, `runs/hold-repair.rst` |
| slew, capacitance | Liberty limits | pass in every mode and corner | sign-off electrical |
| insertion delay, mesh / link | at most 350 ps | 228.1 / 153.5 ps at SS, func and capture | `make clock-report-final` |
| skew, mesh / link / fabric | at most 80 ps | 43.1 / 22.9 / 3.4 ps at SS | `make clock-report-final` |
| port registers against the domain mean | within 30 ps | 8.7 / 7.0 / 1.4 ps (mesh / link / fabric) at SS | sign-off clocks |
| outline | 1.4:1 at 54%, die 31,500 to 31,700 um2 | core 205.254 x 146.610 um, die 209.574 x 150.930 um (31,631 um2); 54.0% at the floorplan, 62.3% routed | sign-off goals, `make check-final` |
| SLVT share | at most 32% | 5.1% (4,047 of 79,197 instances) | `make check-final` |
| static IR drop | at most 3% per rail | 1.48% VDD, 1.38% VSS (estimate: 3 mW per SRAM, assumed bumps) | sign-off ir |
| power (no limit) | | 134.5 mW at TT on the workload, 110.6 mW of it in the SRAMs (estimate) | sign-off power |
| routing, LVS | clean | 0 router markers; LVS clean | sign-off routing, lvs |
| DRC | no rule beyond a stock block's | 0 judged markers in the standard draw of windows and in draws 1 to 3 | sign-off drc |
| scan | 16 chains, domains apart | 16 chains, 17,089 flops shifted through on the final netlist | `tests/scan` |
| clock controller pulses | two full pulses per pattern, none shorter than half a period | pass, each controller alone and through the top | `tests/occ` |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | sign-off coverage |
| mutants | 85% / 70% | 100% and 100% | sign-off mutants |

### Derivative dvmp16, first pass

Figures come from run W, the first full pass of `dvmp16` (RTL and flow of
commit 8686c4b), and its whole sign-off run (`make DESIGN=dvmp16 signoff`:
SIGNOFF FAIL, 28 checks passed, rebuilt and record failed for want of
committed views and recorded figures; `runs/dvmp16.rst`,
`runs/dvmp16/signoff-excerpt.txt`), unless a row names another source.

| Target | Limit | Run W | Source |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | sign-off bench, `test=workload` |
| broadcast time ratio | at most 1.0 | 8.00 / (16/2) = 1.00 | sign-off bench, `test=workload` |
| `target_slots` | 16 | 16 | sign-off bench, `test=workload` |
| round-trip bound at the pins (plan figure) | about 210 link cycles | 194 link cycles (176 ns); 13.19 link cycles per broadcast at twice it | bench, `doc/interface.rst`, section Throughput |
| instances | about 80,000 (limits: cells 100,000) | 80,041 synthesized, 92,928 routed | sign-off size, final DEF |
| placed timing at SS, frozen netlist | within 5% of the period | -22.1 ps mesh, +51.5 ps link | `runs/dvmp16.rst` |
| setup, func and capture, SS | 0 | +25.7 ps | sign-off slack |
| setup, shift, SS | 0 | +89.1 ps | sign-off slack |
| hold, every mode, FF | 0 | +5.2 ps | sign-off slack |
| hold buffers | as few as the paths need | 4,334 (run X: 2,682) | final DEF, `runs/dvmp16.rst` |
| insertion delay, mesh / link | at most 350 ps | 222.3 / 157.8 ps at SS; hand-off models 272.7 / 212.9 ps | `make clock-report-final`, `max_clock_tree_path` |
| skew, mesh / link / fabric | at most 80 ps | 48.6 / 19.3 / 1.0 ps at SS | `make clock-report-final` |
| port registers against the domain mean | within 30 ps | 9.3 / 18.4 / 1.0 ps at SS | sign-off clocks |
| outline | 1.4:1 at 54%, fixed at the RTL freeze | core 216.594 x 154.710 um, die 220.914 x 159.030 um (35,132 um2) | `make check-final` |
| SLVT share | at most 32% | 4.0% | `make check-final` |
| static IR drop | at most 3% per rail | 1.56% VDD, 1.43% VSS (estimate) | sign-off ir |
| power (no limit) | | 138.0 mW at TT, 110.6 mW in the SRAMs (estimate) | sign-off power |
| routing, DRC, LVS | clean | 0 router markers, 0 judged DRC markers, LVS clean | sign-off routing, drc, lvs |
| mutants, coverage | 85% / 70%, 90% | 29 of 30 and 20 of 20; 99.3% lines, 97.7% branches | sign-off mutants, coverage |

## What is closed and what is open

The RTL was frozen at commit 094568d, and one fix followed at commit bcc1ccc
(`doc/plan.rst`, section RTL freeze). The outline is frozen with it: the
floorplan stage takes the core (205.254 x 146.610 um) and die (209.574 x
150.930 um) as fixed figures, and the floorplan check holds the layout to
them.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`, every row with run U's result) and integration
  notes (`doc/integration.rst`, run U's figures); protocol models (`make
  model`, `doc/protocol_models.rst`).
- Full RTL at NUM_TARGETS 12 and a self-checking testbench of twelve runs,
  all passing, with mutants and coverage in CI. The four unit testbenches
  (`make unit`, outside CI) pass on the current RTL.
- Synthesis, constraints for func, shift and capture, placement with scan
  stitching, equivalence, the early sign-off run and the floorplan, scan and
  shift reset checks, all in CI.
- Clock trees balanced in shift, per-mode repair, detailed routing from M2
  up, the ECO stage, the GDS merge and the hand-off views of run U, committed
  in `handoff/dvmp/`, whose own check (`make check-views`) passes.
- Release 1.0: run U's whole sign-off run with `--record` (SIGNOFF PASS, 29
  checks, `runs/signoff.csv`) and release run V from a clean checkout
  (SIGNOFF PASS under the release bars, 30 checks), each with the project's
  own checks passing. Run T's two
  V0.M1.AUX.3 markers came from M1 stubs that the router could draw while
  M1 was open to it; run U routes signals from M2 up and has no judged DRC
  marker in four draws of windows, and `signoff/pending` is empty.
- The planned size is corrected to the trial synthesis at 12 targets, about
  68,000 instances, from the requirements' estimate of about 50,000: no
  allowed NUM_TARGETS came near it (81,834, 95,970 and 123,198 instances at
  12, 16 and 24 before the storage clock gates, 68,294 at 12 after them),
  because the plan keeps the tracker and queue storage, about 10,000 flops,
  out of the macros. Nothing was padded or cut (`runs/sizing.rst`).

Closed for the derivative `dvmp16`:
- Its configuration (`signoff/dvmp16.toml` with the locked limits,
  `designs/dvmp16.json`), its own build folder, bumps, unread-input list and
  pending rows, and CI's lock, design, bench, mutants and coverage checks
  and flow through placement with its checks for it beside `dvmp`.
- The limiter path that missed the mesh period at 16 slots, fixed in the
  shared RTL (commit 8686c4b, `doc/plan.rst`, section RTL freeze): the
  in-flight count is formed for both outcomes of the push, so no count is
  old and nothing changes at the ports. The bench passes at 12 and 16 slots.
- RTL freeze at commit 8686c4b, with the core and die derived once from that
  netlist and fixed in the floorplan stage and its check.
- Run W, the first full pass to GDS, and its whole sign-off run in func,
  shift and capture, every timing, layout and function check passing.
- The hold margin on global routes set from a per-endpoint comparison with
  the extracted routes (`make hold-estimates`), and hold repaired only where
  it misses on global routes and in the routed repair (run X: 1,652 hold
  buffers fewer than run W).

Open for the derivative:
- The round-trip bound at the pins is 194 link cycles (176 ns) at 16 slots,
  below the plan's about 210 (191 ns): the entries of a stream fall into one
  collector bank, so the acknowledgments of one operation are taken one at a
  time. Between the bound and about 220 link cycles the rate is not a smooth
  function of the round trip (8.0 to 8.4 link cycles per broadcast in single
  runs of the workload outside the bench).
- Hand-off views (the rebuilt check) and recorded figures (the record check)
  come with its closure; both stand in `signoff/pending`.
- Run X, with the new hold settings, passed sign-off's slack, clocks and
  electrical checks (setup +24.7 ps at SS, hold +3.1 ps at FF), but has not
  had the whole sign-off.
- The bench ran in 42 s at 16 slots and 45 s at 12 on a loaded machine
  (`tests/bench.sh`), against the 40 s that the design description allows.

Open for both designs (this commit):
- The floorplan now holds the mesh request and response pins between the
  payload macros, places the payloads 36 um from the middle and fences each
  SRAM wrapper's cells in front of the macro's pins (`doc/plan.rst`,
  section Floorplan). The netlist of commit 81a5b2d, which carries the three
  RTL changes after the freeze, failed the floorplan check's `sram_pins` in
  CI on both designs. With the new floorplan every SRAM driver lies on the
  pin side in both placed designs, and CI passed on a clean checkout of
  commit b0db5f4 with an empty HOME in 660 s, beside two layout runs.
- Runs AB (`dvmp`) and AC (`dvmp16`) are laid out to GDS with this
  floorplan (area 18,665 and 20,817 um2, 62% utilization), but their timing
  has not been read and neither has had a sign-off run. Runs Z and AA, the
  layouts of commit 81a5b2d on the old floorplan, passed sign-off's slack
  and electrical checks (setup +46.2 and +82.9 ps at SS, hold +4.3 and +3.4
  ps at FF) and `make check-scan-enable-final` in capture and shift, but
  their whole sign-off did not finish, and their floorplan would fail
  `sram_pins`. The views in `handoff/dvmp/` and `handoff/dvmp16/` are run Z's
  and run AA's, so sign-off's rebuilt check will fail until the views of
  runs AB and AC are committed. The figures in the tables above are those of
  runs U and W.

Open for `dvmp`:
- Main's 12-slot RTL (the limiter change) and flow (the hold settings) are
  laid out to GDS in run Y (`runs/dvmp16.rst`), which passed sign-off's
  slack and electrical checks (setup +16.5 ps at SS, shift +51.7 ps, hold
  +0.7 ps at FF, 2,875 hold buffers) but has not had the whole sign-off. Its
  bench figures moved with the workload's new rate measurement
  (`broadcast_link_cycles_slow` 11.55 recorded, 8.03 now), so its record
  check will fail until a new sign-off records them, and its rebuilt check
  until new views are committed. Release 1.0 stays the layout of commit
  533b611.
- Run U's setup margin at SS is +20.4 ps on a mesh path (a link status
  crossing register into a limiter's permit flop), against run P's +44.9 ps.
- Hold buffers that stay (`runs/hold-repair.rst`): scan inputs padded on
  global-route estimates that end 27 ps above zero, SRAM inputs that need
  about 19 ps more than one level of earlier clock gives, inputs held to the
  zero minimum delay of the budgets, and shift inputs into link registers,
  whose tree is balanced at SS and clocks after the mean at FF.
- The unit testbenches are weak where `runs/replay-kind.rst` says, and run
  outside CI.
- The settle bounds of scan_en ("Integration notes", section Test) are met
  on the placed 12-slot layout with estimated wires (`make
  check-scan-enable`). No routed layout has been held to them yet, so `make
  check-scan-enable-final` first runs with the next whole sign-off.

Limits of the figures:
- Power and IR drop rest on 3 mW assumed for each SRAM, which sign-off adds
  to the SRAMs' own Liberty power, and on an assumed bump plan, and SRAM
  paths on typical-only timing views, so they are estimates.
- The DRC deck runs on a draw of 68 of the die's 336 windows. Three further
  draws of run U's layout (seeds 1 to 3) passed. A marker in a window that
  no draw took is not ruled out.
- Insertion delay is reported on OpenROAD's extraction. The hand-off models,
  written on the layout tool's extraction, state longer trees (run U:
  `max_clock_tree_path` 273.2 ps on mesh_clk and 218.5 ps on link_clk at
  SS), still under 350 ps.
- Sign-off's equivalence and RTL checks compare with scan_en = 0 only.

## Hand-off

`handoff/dvmp/` holds the text views of run U: the LEF (`dvmp.lef`), the Liberty
model of each mode at SS and FF (`dvmp_MODE_SS.lib`, `dvmp_MODE_FF.lib`), the
SDC of each mode and the scan chain description (`dvmp.scan`). `make views`
rebuilds them with the GDS, netlist and SPEF in `build/dvmp/flow/views`, each
model in a session of its own for its mode and corner, and `make handoff`
writes the copies that sign-off holds equal to the committed ones. `make
check-views` times each mode's model at SS and FF in a wrapper with the port
budgets against flat timing of the routed block, port by port, and fails on
a difference over 5 ps without a written reason. It passes on run U's views.
The models read optimistic on the reset ports and test_occ_en, which the
block bounds with a maximum delay that counts no clock latency, and the top
must keep the same bounds (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

For each of `dvmp` and `dvmp16` it runs the sign-off command's lock,
design, bench, mutants and coverage checks and the flow through placement
with its checks (synthesis, layout with scan, equivalence, the early sign-off
run, the floorplan check, the scan shift test and the shift reset check), all
four side by side, then the clock controller simulation and the four-state
reset check of each design. It took 1,128 s (19 minutes) on 15 cores at
commit c8903ea on an otherwise idle machine, and 1,254 s at commit 04706e1
with a layout and a sign-off run beside it. Each design's early sign-off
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
