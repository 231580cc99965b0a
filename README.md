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

![Routed layout of run N: signal wiring on M2 to M7 and the 14 SRAMs](runs/routed.png)

The whole sign-off run of run N (`make signoff` at commit cd2b1e5) gives
SIGNOFF PASS in all three modes, and the project's own checks of that call
pass. One target of the requirements stays open: the block has 67,581
synthesized cells against the plan's about 50,000, at the smallest allowed
number of target slots. It stands in `signoff/pending`, with the locked
limits' planned size of 100,000 cells.

## Targets and results

Layout figures come from run N: the flow of commit 8b024b4 (the placement
of CI, the clock trees, routing, the ECO stage and the GDS merge) and the
whole sign-off run at commit cd2b1e5 (`runs/signoff-runs.rst`,
`runs/signoff-excerpt.txt`). Bench figures come from the same run's bench
check. Every run is in `runs/runs.csv`. CI (`.ci/run`) passed on a clean
checkout of commit 0338973 with an empty HOME in 14 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | bench `test=workload` |
| broadcast time ratio | at most 1.0 | 6.00 / (12/2) = 1.00 | bench `test=workload` |
| sustained unicast rate (plan figure) | 2 mesh cycles per operation | 1.75 at the request side, 2.00 at the link port | bench `test=workload`, `runs/unicast.rst`, `runs/mutants.rst` |
| instances (plan) | about 50,000 | 67,581 synthesized at NUM_TARGETS 12, 83,068 routed, **over** | `runs/sizing.rst`, `make check-final` |
| setup, func and capture, SS | 0 | +61.6 ps func and +54.3 ps capture (mesh_clk), +119.1 ps (link_clk) | sign-off |
| setup, shift, SS | 0 | +95.7 ps | sign-off |
| hold, every mode, FF | 0 | +8.7 ps | sign-off |
| slew, capacitance | Liberty limits | pass in every mode | sign-off |
| insertion delay, mesh / link | at most 350 ps | 221.8 / 164.2 ps at SS, func and capture | `make clock-report-final` |
| skew, mesh / link / fabric | at most 80 ps | 38.4 / 26.9 / 2.8 ps at SS | `make clock-report-final` |
| port registers against the domain mean | within 30 ps | pass | sign-off |
| outline | 1.4:1 at 54% | core 205.25 x 146.61 um (1.400), die 209.574 x 150.930 um; 54.0% at the floorplan, 63.3% routed | `make check-final` |
| SLVT share | at most 32% | 5.8% (4,792 of 83,068 instances) | `make check-final` |
| static IR drop | at most 3% per rail | 1.49% VDD, 1.43% VSS, at the link FIFO SRAMs (estimate: 3 mW per SRAM, assumed bumps) | sign-off, `runs/ir-grid.rst` |
| routing, LVS | clean | clean | sign-off |
| DRC | no rule beyond a stock block's | none in the 68 of 336 windows drawn, nor in two more draws | sign-off, `runs/signoff-runs.rst` |
| scan | 16 chains, domains apart | 16 chains, 17,089 flops shifted through on the final netlist | `tests/scan` |
| clock controller pulses | two full pulses per pattern, none shorter than half a period | pass, each controller alone and through the top | `tests/occ` |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | sign-off, in CI |
| mutants | 85% / 70% | 30 of 30, 20 of 20 | sign-off, in CI |

## What is closed and what is open

The RTL is frozen at commit 094568d (`doc/plan.rst`, section RTL freeze).
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with every review case settled and its covering
  run named; protocol models (`make model`, `doc/protocol_models.rst`).
- Full RTL at NUM_TARGETS 12 and a self-checking testbench of twelve runs,
  all passing, with mutants (every drawn mutant caught) and coverage in CI.
- Synthesis, constraints for func, shift and capture, and the flow through
  placement with scan stitching, equivalence, the early sign-off run and the
  floorplan and scan checks, all in CI.
- Clock trees, per-mode repair, detailed routing, the ECO stage, the GDS
  merge and the hand-off views (`make views`: GDS, LEF, netlist, SPEF, SDC
  and Liberty of each mode, scan chain description), all built from run N's
  final database. Each Liberty corner is written in a session of its own,
  and the fast models hold the fast clock-to-output (203 ps against 362 ps
  at SS on `link0_tx_flitv`).
- The whole `make signoff` run on the routed design (run N): SIGNOFF PASS in
  all three modes, with the static IR drop at 1.49% after the supply grid
  was strengthened (`runs/ir-grid.rst`), and the project's own checks.

Open (in `signoff/pending`):
- The instance count is 67,581 synthesized at the smallest allowed
  NUM_TARGETS, against about 50,000; storage held in flops by the plan
  dominates. The locked limits plan 100,000 cells.

Limits of the figures:
- Power and IR drop rest on 3 mW assumed for each SRAM and on an assumed
  bump plan (`doc/plan.rst`, section Power and cells), and SRAM paths on
  typical-only timing views, so they are estimates.
- The DRC deck runs on a draw of 68 of the die's 336 windows. Neither run
  N's draw nor two further draws (`--seed 1` and `2`) hold a marker beyond
  the stock rules, but run M's one marker (V0.M1.AUX.3, a router stub over
  a cell pin) shows that such a marker can arise, so one in a window never
  drawn is not ruled out.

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
eco`, `make gds`, `make views` (the hand-off views), `make clock-report-final`,
`make check-final`, `make bumps` (rewrites `signoff/bumps.toml`, the feed
points of the assumed bumps on the final M9 straps), `make signoff` (the
project's own checks on the final layout and the whole sign-off run, which
stops first if `signoff/bumps.toml` is out of date; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`), `make picture`, and `make model` (protocol models, needs
the `rumur` package, outside CI).

The project needs the installed `signoff` command (sign-off), OpenROAD,
Verilator, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
