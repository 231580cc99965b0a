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


![Floorplan of run P: the 14 SRAMs, the standard cells by unit and the pins by edge](runs/floorplan.png)

Run P is the layout of commit 7c5012b, built by `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout (its stages up to placement at
commit 67810bc, whose inputs to them are the same). That whole sign-off run
gives SIGNOFF PASS in all three modes under the limits that hold the die to
the frozen outline, and the project's own checks of that call pass. Its lock
check was not applicable in that checkout, and `signoff lock` passes here. Release 1.0 is
not yet signed off: the hand-off views of run P are committed in `handoff/`,
but the release run (`make signoff SIGNOFF_FLAGS=--release` on a clean
checkout) has not been made. Nothing stands in `signoff/pending`.

## Targets and results

Layout and sign-off figures come from run P (`runs/signoff-runs.rst`,
`runs/signoff-excerpt.txt`, `runs/hold-repair.rst`), bench figures from the
same run's bench check. Every run is in `runs/runs.csv`. CI (`.ci/run`)
passed on a clean checkout of commit b918a15 with an empty HOME in 879 s.

| Target | Limit | Measured (run P) | Source |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | bench `test=workload` |
| broadcast time ratio | at most 1.0 | 6.00 / (12/2) = 1.00 | bench `test=workload` |
| sustained unicast rate (plan figure) | 2 mesh cycles per operation | 1.75 at the request side | bench `test=workload`, `runs/unicast.rst` |
| instances (plan, corrected after the first synthesis) | about 68,000 (requirements' estimate about 50,000) | 67,581 synthesized at NUM_TARGETS 12, 79,139 routed | `runs/sizing.rst`, `make check-final` |
| setup, func and capture, SS | 0 | +71.6 ps func, +44.9 ps capture | sign-off |
| setup, shift, SS | 0 | +100.9 ps | sign-off |
| hold, every mode, FF | 0 | +3.0 ps | sign-off |
| hold buffers | as few as the paths need | 4,220 (run N: 8,156) | `make hold-report`, `runs/hold-repair.rst` |
| slew, capacitance | Liberty limits | pass in every mode | sign-off |
| insertion delay, mesh / link | at most 350 ps | 220.1 / 148.5 ps at SS, func and capture | `make clock-report-final` |
| skew, mesh / link / fabric | at most 80 ps | 39.3 / 18.1 / 2.8 ps at SS | `make clock-report-final` |
| port registers against the domain mean | within 30 ps | 14.9 / 9.4 / 1.2 ps (mesh / link / fabric) at SS | sign-off |
| outline | 1.4:1 at 54%, die 31,500 to 31,700 um2 | core 205.254 x 146.610 um, die 209.574 x 150.930 um (31,631 um2); 54.0% at the floorplan, 62.2% routed | sign-off goals, `make check-final` |
| SLVT share | at most 32% | 6.1% (4,864 of 79,139 instances) | `make check-final` |
| static IR drop | at most 3% per rail | 1.49% VDD, 1.43% VSS (estimate: 3 mW per SRAM, assumed bumps) | sign-off |
| routing, LVS | clean | clean | sign-off |
| DRC | no rule beyond a stock block's | 0 judged markers in the windows drawn | sign-off |
| scan | 16 chains, domains apart | 16 chains, 17,089 flops shifted through on the final netlist | `tests/scan` |
| clock controller pulses | two full pulses per pattern, none shorter than half a period | pass, each controller alone and through the top | `tests/occ` |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | sign-off, in CI |
| mutants | 85% / 70% | 100% and 100% | sign-off, in CI |

## What is closed and what is open

The RTL is frozen at commit 094568d (`doc/plan.rst`, section RTL freeze),
and the outline with it: the floorplan stage takes the core (205.254 x
146.610 um) and die (209.574 x 150.930 um) as fixed figures, and the
floorplan check holds the layout to them.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`);
  protocol models (`make model`, `doc/protocol_models.rst`).
- Full RTL at NUM_TARGETS 12 and a self-checking testbench of twelve runs,
  all passing, with mutants and coverage in CI.
- Synthesis, constraints for func, shift and capture, placement with scan
  stitching, equivalence, the early sign-off run and the floorplan and scan
  checks, all in CI.
- Clock trees balanced in shift, per-mode repair, detailed routing, the ECO
  stage, the GDS merge and the hand-off views, from run P's final database.
  The hold buffers are accounted for by class (`make hold-report`), and run
  P carries 4,220 of them against run N's 8,156 (`runs/hold-repair.rst`).
- The whole `make signoff SIGNOFF_FLAGS=--record` run on run P: SIGNOFF PASS
  in all three modes under the limits with the die area goal, and the
  project's own checks. `runs/signoff.csv` holds its figures.
- The planned size is corrected to the trial synthesis at 12 targets, about
  68,000 instances, from the requirements' estimate of about 50,000: no
  allowed NUM_TARGETS came near it (81,834, 95,970 and 123,198 instances at
  12, 16 and 24 before the storage clock gates, 68,294 at 12 after them),
  because the plan keeps the tracker and queue storage, about 10,000 flops,
  out of the macros. Nothing was padded or cut (`runs/sizing.rst`).

Open:
- Release 1.0. The hand-off views of run P are committed in `handoff/`, and
  `make check-views` passes on them, but the release run (`make signoff
  SIGNOFF_FLAGS=--release` from a clean checkout) has not been made, so the
  release is not signed off.
- Hold buffers that stay (`runs/hold-repair.rst`): scan inputs padded on
  global-route estimates that end 27 ps above zero, SRAM inputs that need
  about 19 ps more than one level of earlier clock gives, inputs held to the
  zero minimum delay of the budgets, and shift inputs into link registers,
  whose tree is balanced at SS and clocks after the mean at FF.

Limits of the figures:
- Power and IR drop rest on 3 mW assumed for each SRAM, which sign-off adds
  to the SRAMs' own Liberty power, and on an assumed bump plan, and SRAM
  paths on typical-only timing views, so they are estimates.
- The DRC deck runs on a draw of 68 of the die's 336 windows. A marker in a
  window never drawn is not ruled out (run M left one, V0.M1.AUX.3).
- Insertion delay is reported on OpenROAD's extraction. The hand-off models,
  written on the layout tool's extraction, state longer trees (run P:
  `max_clock_tree_path` 283.1 ps on mesh_clk and 212.1 ps on link_clk at
  SS), still under 350 ps.
- Sign-off's equivalence and RTL checks compare with scan_en = 0 only.

## Hand-off

`handoff/` holds the text views of run P: the LEF (`dvmp.lef`), the Liberty
model of each mode at SS and FF (`dvmp_MODE_SS.lib`, `dvmp_MODE_FF.lib`), the
SDC of each mode and the scan chain description (`dvmp.scan`). `make views`
rebuilds them with the GDS, netlist and SPEF in `build/flow/views`, and `make
handoff` writes the copies that sign-off holds equal to the committed ones.
`make check-views` times each mode's model at SS and FF in a wrapper with the
port budgets against flat timing of the routed block, port by port, and
fails on a difference over 5 ps without a written reason. The models read
optimistic on the reset ports and test_occ_en, which the block bounds with a
maximum delay that counts no clock latency, and the top must keep the same
bounds (`doc/integration.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks beside the flow through placement with its checks (synthesis, layout
with scan, equivalence, the early sign-off run, the floorplan check and the
scan shift test), then the clock controller simulation and the four-state
reset check. It takes 12 to 20 minutes on 15 cores.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make check-floorplan`, `make check-scan`, `make cts`, `make route`, `make
eco`, `make gds`, `make views` (the hand-off views), `make handoff`, `make
check-views`, `make hold-report` (the hold buffers of the final layout by
class), `make clock-report-final`, `make check-final`, `make bumps` (rewrites
`signoff/bumps.toml`, the feed points of the assumed bumps on the final M9
straps), `make signoff` (the hand-off views, the project's own checks on the
final layout and the whole sign-off run, which stops first if
`signoff/bumps.toml` is out of date; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), `make picture-floorplan`, `make picture-routed`, and
`make model` (protocol models, needs the `rumur` package, outside CI).

The project needs the installed `signoff` command (sign-off), OpenROAD,
Verilator, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
