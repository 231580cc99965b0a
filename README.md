# Zoanthid-DVMP: DVM message proxy

`dvmp` is the DVM message proxy of a four-compute-die Arm server processor, one
per compute die. It takes TLB and cache maintenance operations from the local
mesh as CHI DVM flits, holds each in one of 256 tracker entries, copies it to
every remote target of its class over two die-to-die link ports, collects one
acknowledgment per target, and returns a completion. A SYNC completes only
once every target has acknowledged every older operation. Each target has a
rate limiter with the minimum-gap and window rules of the CMS trigger
throttle. The block is one flat ASAP7 design with 14 SRAM macros, clocked at
1.0 GHz (mesh), 1.1 GHz (link) and 250 MHz (AHB-Lite configuration), and
closed in functional, scan shift and capture modes.

![Placed layout, run D](runs/placed.png)

The design is **not signed off**. The state of each target is below.

## Targets and results

Bench figures come from the sign-off command's bench check at commit 793fdf2;
layout figures from the placement flow at commit 68ba443 (the CI flow step on
a clean checkout). Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `ingress_cycles_per_op` | at most 1.0 | 1.00 | bench `test=workload` |
| broadcast time ratio | at most 1.0 | 6.00 / (12/2) = 1.00 | bench `test=workload` |
| sustained unicast rate (plan figure) | 2 mesh cycles per operation | 2.09, **missed** | bench `test=workload`, `runs/unicast.rst` |
| instances (plan) | about 50,000 | 66,870 synthesized at NUM_TARGETS 12 | `runs/sizing.rst` |
| mesh_clk setup at placement | WNS no worse than -50 ps | -36.5 ps | placement, CI flow |
| link_clk setup at placement | WNS no worse than -45 ps | +135.0 ps | placement, CI flow |
| outline | 1.4:1 at 54% | 206.01 x 147.15 um core, 54.0% | placement run D |
| SLVT share | at most 32% | 2.3% (synthesis), 2.7% (placed, run D) | `runs/placement.rst` |
| scan | 16 chains, domains apart | 16 chains, every flop shifted through | `tests/scan` |
| clock controller pulses | two full pulses per pattern, none shorter than half a period | pass, all three controllers | `tests/occ` |
| insertion delay, skew, hold, IR drop, DRC, LVS, sign-off timing | 350 ps, 80 ps, 3% | not yet measured on a routed layout | |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with every first- and second-review case
  settled and its covering run named.
- Protocol models of the messages and of the mesh pipeline (`make model`,
  `doc/protocol_models.rst`).
- Full RTL at NUM_TARGETS 12 and a self-checking testbench of twelve runs, of
  which eleven pass.
- Synthesis, constraints for func, shift and capture, and the flow through
  placement with scan stitching; equivalence of the placed netlist with the
  RTL; the early sign-off run in every mode; the floorplan and scan checks.

Open (each miss is in `signoff/pending`):
- The sustained unicast rate is 2.09 mesh cycles per operation (about 2.7 in
  steady state) against the plan's 2; the transmit FIFO's room feedback and
  the payload arbitration both limit it (`runs/unicast.rst`). The workload
  run fails on it, so mutants cannot be judged yet.
- The instance count is 66,870 at the smallest allowed NUM_TARGETS, against
  about 50,000. Storage held in flops by the plan dominates.
- Clock trees, routing, GDS and the full sign-off run.
- Coverage, from RTL freeze on, which has not been declared.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks, the clock
controller simulation, the four-state reset check, and the flow through
placement with its checks: synthesis, layout with scan, equivalence, the early
sign-off run, the floorplan check and the scan shift test. It takes about 14
minutes on 15 cores.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`,
`make check-floorplan`, `make check-scan`, `make views` (scan chain
description), `make picture`, and `make model` (protocol models, needs the
`rumur` package, outside CI).

The project needs the installed `signoff` command (sign-off), OpenROAD,
Verilator, Yosys, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), plus the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
