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

![Routed layout of run F: signal wiring on M2 to M7 and the 14 SRAMs](runs/routed.png)

The design is **not signed off**: the one whole sign-off run (run F) ended in
SIGNOFF FAIL, and every miss stands in `signoff/pending` with its figure.

## Targets and results

Bench figures come from the sign-off command's bench check at commit 094568d.
Layout figures come from run F (commit 671c880, routed to GDS, whole sign-off
run, `runs/route.rst` and `runs/signoff-excerpt.txt`) unless a row names
another run. Every run is in `runs/runs.csv`. CI (`.ci/run`) passed on a
clean checkout of commit 2a220cf.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | bench `test=workload` |
| broadcast time ratio | at most 1.0 | 6.00 / (12/2) = 1.00 | bench `test=workload` |
| sustained unicast rate (plan figure) | 2 mesh cycles per operation | 1.75 | bench `test=workload`, `runs/unicast.rst` |
| instances (plan) | about 50,000 | 67,581 synthesized at NUM_TARGETS 12, **over** | `runs/sizing.rst` |
| setup, func, SS | 0 | +61.7 ps | F, sign-off |
| setup, capture, SS | 0 | **-58.3 ps** (scan-mode reset path) | F, sign-off |
| hold, func and capture, FF | 0 | +5.8 ps | F, sign-off |
| hold, shift | 0 | **-132.3 ps** (crossing flops on scan_clk) | F, sign-off |
| insertion delay, mesh / link | at most 350 ps | 221.0 / 156.2 ps at SS (routed); 319.6 / 233.8 ps before routing | F, `tests/clock` |
| skew, mesh / link | at most 80 ps | 35.3 / 32.9 ps at SS (routed) | F, `tests/clock` |
| port registers against the domain mean | within 30 ps | pass, 27 of 27 clock items | F, sign-off |
| setup at placement, mesh / link | WNS no worse than -50 / -45 ps | -9.6 / +161.7 ps | K (CI flow at 2a220cf) |
| outline | 1.4:1 at 54% | 204.5 x 146.1 um core (1.40); 54.0% at the floorplan, 62.6% routed | F |
| SLVT share | at most 32% | 4.9% of routed cells | F |
| static IR drop | at most 3% per rail | **not computed** by sign-off; the flow's own estimate 3.9% (VDD), since strengthened | F |
| routing, DRC, LVS | clean | **16 router markers, 1 short, 1 DRC marker** at the east sent-mask SRAMs | F, sign-off |
| scan | 16 chains, domains apart | 16 chains, every flop shifted through | `tests/scan`, placement in CI |
| clock controller pulses | two full pulses per pattern, none shorter than half a period | pass, all three controllers | `tests/occ` |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with every first- and second-review case
  settled and its covering run named.
- Protocol models of the messages and of the mesh pipeline (`make model`,
  `doc/protocol_models.rst`).
- Full RTL at NUM_TARGETS 12 and a self-checking testbench of twelve runs, all
  passing, with mutants in CI (30 of 30 and 20 of 20 caught at commit
  9a061e1; see `runs/mutants.rst`).
- Synthesis, constraints for func, shift and capture, and the flow through
  placement with scan stitching, equivalence of the placed netlist with the
  RTL, the early sign-off run in every mode, and the floorplan and scan
  checks, all in CI.
- Clock trees, routing and GDS stages, and one whole sign-off run (run F).

Open (each sign-off miss is in `signoff/pending`):
- Run F's misses: capture setup and shift hold, 55 ports without a buffer,
  one short and the router markers at the east sent masks, one DRC marker,
  and power and the IR drop, which could not run before the unicast fix. The
  crossings (now listed by scheme), the structure check (unread reserved
  inputs now listed with their reason) and gate-level simulation (after a
  testbench reset fix) pass on the placed design of commit 4a858c5
  (`runs/crossings-gatesim.rst`), not yet on a routed one.
- The committed post-tree repair now takes func, capture and shift one at a
  time. Run J meets setup and hold in all three modes at global routing
  (func +49.3 ps setup, +5.3 ps hold), but has not been routed in detail or
  signed off; run F's is the best routed layout.
- The instance count is 67,581 at the smallest allowed NUM_TARGETS, against
  about 50,000. Storage held in flops by the plan dominates.
- Coverage, from RTL freeze on, which has not been declared.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the
clock controller simulation, the four-state reset check, and the flow through
placement with its checks: synthesis, layout with scan, equivalence, the early
sign-off run, the floorplan check and the scan shift test. It takes about 22
minutes on 15 cores.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make check-floorplan`, `make check-scan`, `make views` (scan chain
description), `make cts`, `make route`, `make eco`, `make gds`, `make
clock-report`, `make signoff` (the whole sign-off run), `make picture`, and
`make model` (protocol models, needs the `rumur` package, outside CI).

The project needs the installed `signoff` command (sign-off), OpenROAD,
Verilator, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
