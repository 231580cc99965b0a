Routed sign-off runs
====================

Run L is the first layout of the committed per-mode repair taken through
detailed routing, the ECO stage and the GDS merge, and the first whole
sign-off run since run F. It was built by ``make gds`` at commit 44a98a1,
whose flow equals that of 694a125 and whose placement equals run K's
(mesh -9.6 ps, link +161.7 ps). Detailed routing ended with no router marker
in 93 s. Run M is run L's routed design after the ECO stage of commit
325c2c0, signed off at commit d2be46e.

Run L
-----

The former ECO stage repaired func with margins and let detailed placement
move any cell. On run L it found no miss, but padded 220 ends that met hold,
moved their neighbours under routed wires, and left the router with 9,902
markers (7,120 M1 spacing). That database was not signed off. The stage was
rewritten to repair only what misses, one mode a session on wires extracted
in a session of their own. No mode missed on the flow's extraction (func
+20.3 ps setup at SS, +9.6 ps hold at FF), so the final database equalled the
detailed route, and ``make signoff`` ran on it.

The sign-off run was stopped after 93 minutes, with the timing audit of the
constraints still running, once the ECO and IR faults below were known. The
checks that had ended:

Every other check that had ended passed: lock, size, design, placement,
structure, grid, equiv, crossings, coverage, bench, rtl, macros, gatesim,
mutants, parasitics and corners. The rest, from the log:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 1537 s
           fail pending/shorts: nothing fails under the pending row dvmp:lvs:shorts: remove the row
   OPEN  drc          3 of 4 items passed, 2666 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (91.02, 95.72) in dvmp
   FAIL  routing      5 of 13 items passed, 3080 s
           fail pending/shorts: nothing fails under the pending row dvmp:routing:shorts: remove the row
   ERROR ir           0 of 2 items passed, 3191 s
           error drop/VDD: power.sources: ['M9', 24.76, 25.0] lies on no wire of VDD
   FAIL  electrical   16 of 20 items passed, 3597 s
           fail slew/func/SS: 15 pins over; worst rebuffer754/A 0.3588 ns (at most 0.32), rebuffer12878/A 0.3588 ns (at most 0.32)
   FAIL  slack        54 of 61 items passed, 3610 s
           fail pending/setup/capture/SS: nothing fails under the pending row dvmp:slack:setup/capture/SS: remove the row

The routing, lvs and slack failures are only pending rows of run F that
nothing fails under any more.

Setup and hold met in every mode and corner. The figures from the timing
reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - func
     - +41.6 (mesh_clk), +111.1 (link_clk)
     - +8.4
   * - capture
     - +41.6
     - +8.4
   * - shift
     - +95.6
     - +8.4

Two faults followed:

- The 15 slew misses lie on one net of the scan enable tree, an INVx1
  (rebuffer752) that drives 14 inverters. Every mode holds scan_en constant,
  so the flow's own timing gave that tree no slew, while sign-off checks it.
  The ECO stage now starts with a limits session that reads func with scan_en
  and test_mode free and repairs slew and load alone. Its first repair with
  an incremental global route and ``detailed_route`` left 6,499 markers, so
  the repair goes through the router's own loop, which routes, checks and
  puts cells back (``tools/README.rst``). It resized 12 cells and added 15
  buffers, with no pin left over a limit and no router marker.
- The IR drop sources named the M9 straps of an older grid. They are now
  written from the routed DEF by ``flow/bumps.py``, for the bump plan of the
  specification, with each 16 um pad feeding every strap of its rail under it
  at five points.

The routing, LVS, slack, port-buffer and power rows that run F had left in
``signoff/pending`` were removed, since run L passed them.

Run M
-----

The limits stage of the ECO resized 12 cells and added 15 buffers on the scan
enable tree, and the mode stages found nothing to repair. ``make signoff
SIGNOFF_FLAGS=--record`` then ran the project's own checks and the whole
sign-off run (5,466 s), which wrote ``runs/signoff.csv``. The verdict, from
``runs/signoff-excerpt.txt``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3380 s
           fail drop/VDD: 4.5059 % (at most 3), 31.5 mV at u_link1.u_tx_fifo.g_ram[1].u_ram.u_macro (137.856, 32.304)
           fail drop/VSS: 3.6157 % (at most 3), 25.3 mV at u_link0.u_tx_fifo.g_ram[0].u_ram.u_macro (85.552, 31.536)
   OPEN  drc          3 of 4 items passed, 2192 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (91.02, 95.72) in dvmp
   SIGNOFF FAIL dvmp (not signed off): 26 passed; failed: ir; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed in all three modes, the slew misses of run L
included. Setup, hold and the clock figures equal run L's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F
     - Run L
     - Run M
   * - setup WNS at SS, func / capture / shift (ps)
     - +61.7 / -58.3 / not reported
     - +41.6 / +41.6 / +95.6
     - +41.6 / +41.6 / +95.6
   * - hold WNS at FF, worst mode (ps)
     - -132.3 (shift)
     - +8.4
     - +8.4
   * - pins over the slew limit at SS
     - not reported
     - 15
     - 0
   * - router markers, shorts, DRC markers
     - 16, 1, 1
     - 0, 0, 1
     - 0, 0, 1
   * - static IR drop, VDD / VSS
     - not computed
     - not computed
     - 4.51% / 3.62%

The IR drop is 0.77% on average over VDD, and its worst points are the
small transmit FIFO SRAMs of the link band, each taken as 3 mW (an estimate)
and fed through the M5 straps over the macro into its M4 rails. Cells
beside them read 2.9% (x 145, y 30 um), so the grid between the bump columns
of that band is short as well. Both are the next change; neither has been
tried. The DRC marker lies where
the router joins two M2 segments of net _015858_ with an 18 nm M1 stub over a
cell pin, so that the V0 below is narrower than its M1. The deck ran on 68
of the die's 336 windows, so markers of this kind elsewhere are not ruled
out.

The project's own checks of the same call passed: the scan shift through all
16 chains of the final netlist (17,089 flops), the clock report (mesh 221.8
ps insertion and 38.4 ps skew at SS, link 164.2 and 26.9 ps), the controller
simulation and the four-state reset check. The floorplan check on the final
layout (``make check-final``, added afterwards and run apart) passes the
outline, utilization (63.3%), SLVT share (4.6%), pin sides, layers and
chains, and fails the SRAM pin side of four link FIFO macros, which is listed
in ``signoff/pending``. That check now judges the cells that drive each
macro (``runs/sram-pins.rst``), which passes on run M's layout too.

Run N
-----

Run N is run M's flow with the supply grid of ``runs/ir-grid.rst``: M8 and
M9 straps 1.7 um wide at 5.4 um, and M6 and M7 straps of their own over each
transmit FIFO. ``make gds`` rebuilt it from the grid stage at commit 8b024b4
in 56 minutes. Global placement ended with run M's figures (overflow 0.095,
worst slack -9 ps) and the clock trees with run M's insertion and skew.
Detailed routing again ended with no router marker, and the ECO stage found
nothing to repair. ``make bumps`` wrote the feed points for the new straps
(commit 5b6b37b), three straps of each rail under each pad, 180 points a
rail in place of 90. ``make signoff`` had refused the old file first.

The first sign-off call (commit 5b6b37b) was stopped after 62 minutes, once
IR drop and DRC had ended. Both failed only on their pending rows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2898 s
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row dvmp:drc:rule/V0.M1.AUX.3: remove the row
   FAIL  ir           2 of 4 items passed, 3687 s
           fail pending/drop/VDD: nothing fails under the pending row dvmp:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row dvmp:ir:drop/VSS: remove the row

The rows were removed (commit 8d71beb), and ``make signoff
SIGNOFF_FLAGS=--record`` ran again on the same layout at commit cd2b1e5.
That call ran the project's own checks and the whole sign-off run (6,333 s,
beside the CI run of the same commit), which wrote ``runs/signoff.csv``. The
verdict, from ``runs/signoff-excerpt.txt``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2783 s
           note: the deck ran on 68 of the die's 336 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 4422 s
           note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
   SIGNOFF PASS dvmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst drop is 10.5 mV (1.49%) on VDD at the link 1 FIFO macro g_ram[2]
(151.7, 32.3 um) and 10.0 mV (1.43%) on VSS at the link 0 FIFO macro
g_ram[1] (71.3, 31.5 um), as the trials had estimated. The project's own
checks of the call passed: the scan shift through all 16 chains of the final
netlist, the clock report (mesh 221.8 ps insertion and 38.4 ps skew at SS,
link 164.2 and 26.9 ps, as in run M), the controller simulation, the
four-state reset check and the floorplan check of the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Run N
   * - setup WNS at SS, func / capture / shift (ps)
     - +41.6 / +41.6 / +95.6
     - +61.6 / +54.3 / +95.7
   * - setup WNS at SS on link_clk (ps)
     - +111.1
     - +119.1
   * - hold WNS at FF, worst mode (ps)
     - +8.4
     - +8.7
   * - router markers, shorts, DRC markers
     - 0, 0, 1
     - 0, 0, 0
   * - static IR drop, VDD / VSS
     - 4.51% / 3.62%
     - 1.49% / 1.43%
   * - instances, SLVT share
     - 82,989, 4.6%
     - 83,068, 5.8%
   * - cell area (um2), power at TT (mW)
     - 12,958, 134.0
     - 12,946, 134.0

Not checked, or checked only in part:

- The DRC deck ran on a draw of 68 of the die's 336 windows. Two more draws
  of the same layout (``signoff run signoff/dvmp.toml --only drc --seed 1``
  and ``--seed 2``, each with its own ``--out``) passed as well, with 77,209
  and 71,177 markers of stock rules. Windows that no draw took were not
  checked, and run M's V0.M1.AUX.3 marker shows that the router can leave
  one such fault.
- Power and IR drop rest on 3 mW assumed for each SRAM and on the assumed
  bumps, so they are estimates. The drop is static.

Runs O and P
------------

Runs O and P take the hold repair of ``runs/hold-repair.rst`` and the
limits with the die area goal of the frozen outline, whose floorplan stage
now takes the core and die as fixed figures. Both were built by ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 67810bc. The
synthesized netlist, the floorplan and the placement equalled run N's.

Run O's detailed route left two markers after the router's twelve rounds, an
open scan enable pin of a link 0 FIFO data flop and a cut spacing marker on
V4, and extraction refused the open net:

.. code-block:: text

   [WARNING DRT-9910] 2 violations are left after 12 rounds; this layout does not close.
   [WARNING RCX-0570] Net net665 is open: its metal does not reach all its pins.
   [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

More rounds are not offered, and an incremental reroute of the three marked
nets left four markers. Moving the 15 cells with a pin on a marked net
within 2 um of a marker four sites aside and routing the stage again left
none, so the route stage now does that once when its first route leaves
markers (commit cb40538). The checkout was brought to commit bff620e and the
run went on from detailed routing. Run O reached GDS with 4,567 hold buffers,
and its hold report showed that its tree stage had padded input ports to
shift mode's budgets, because that stage read shift before func in one
session. It was not signed off.

Run P (commit 7c5012b, the same checkout brought forward) gives func repair
after the trees a session of its own, and was rebuilt from the tree stage.
Its first route left no marker, and the ECO stage repaired slew and
capacitance limits and found no timing miss in any mode. The record call ran the
project's own checks and the whole sign-off run (5,462 s), which wrote
``runs/signoff.csv``. The verdict, from ``runs/signoff-excerpt.txt``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2100 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64, fakeregfile_32x46
           note: the deck ran on 68 of the die's 336 windows; --seed draws others
           note: 72606 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2616 s
           note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources
   PASS  slack        54 of 54 items passed, 2847 s
   SIGNOFF PASS dvmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout lay where sign-off finds no locked copy of the limits, so
its lock check was not applicable there. ``signoff lock`` passes on the
project's checkout, whose limits file is the same.

The project's own checks of the call passed: the scan shift through all 16
chains and 17,089 flops of the final netlist, the clock report (mesh 220.1
ps insertion and 39.3 ps skew at SS, link 148.5 and 18.1 ps), the controller
simulation, the four-state reset check and the floorplan check of the final
layout (core and die at the fixed figures, 62.2% placed, SLVT 6.1% of 79,139
instances).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N
     - Run P
   * - setup WNS at SS, func / capture / shift (ps)
     - +61.6 / +54.3 / +95.7
     - +71.6 / +44.9 / +100.9
   * - hold WNS at FF, worst mode (ps)
     - +8.7
     - +3.0
   * - router markers, DRC markers
     - 0, 0
     - 0, 0
   * - static IR drop, VDD / VSS
     - 1.49% / 1.43%
     - 1.49% / 1.43%
   * - instances, SLVT share
     - 83,068, 5.8%
     - 79,139, 6.1%
   * - hold buffers
     - 8,156
     - 4,220
   * - cell area (um2), power at TT (mW)
     - 12,946, 134.0
     - 12,619, 133.9

Not checked in the record call: the DRC deck ran on its draw of 68 of the
die's 336 windows. Two further draws of run P's layout (``signoff run
signoff/dvmp.toml --only drc --seed 1`` and ``--seed 2``, each with its own
``--out``) passed later, in 1,337 s and 1,089 s, with 77,287 and 72,456
markers in the rules that stock blocks break too. Whether the draws overlap
was not counted.

Run Q
-----

Run Q is the release run of run P's layout: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit c0ca3ae, beside
the locked limits, from synthesis on. The synthesized netlist, the placed,
tree, routed and final DEFs, the final netlist and the hand-off views equalled
run P's (the GDS differs only in its time stamps), and ``make handoff`` wrote
the committed views. The
project's own checks passed, and so did sign-off under the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 10 s
   PASS  slack        54 of 54 items passed, 3496 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dvmp: 30 passed; not applicable: frozen, antenna, levels, faults

While it ran, the unit testbenches found that the RTL of runs N, P and Q
sends a replayed SYNC as an operation ("Replayed SYNC sent as an operation").
Run Q's testbench, whose ``retry`` run replayed no SYNC, passed that RTL, so
run Q was not taken as release 1.0.

Run R
-----

Run R is the layout of commit bcc1ccc, whose RTL keeps the SYNC kind bit in
the replay buffer ("Replayed SYNC sent as an operation"). It was built by
``make gds views`` in a clean checkout. The netlist differs from run P's by
the one stored bit, so the placement differs too. The stages up to the trees
closed as run P's did. The shift repair at global route, which times shift
mode alone, found hold misses at FF from the link reset pin. In shift that pin
is timed from the mean arrival of scan_clk at the port registers (227 ps at
FF), and a read-enable flop of a port 0 transmit FIFO is clocked 111 ps after
it:

.. code-block:: text

   Startpoint: link_rst_n (input port clocked by scan_clk)
   Endpoint: u_link0.u_tx_fifo.g_ram[0].u_ram.read_enable_q$_DFF_P_
                 349.51   data required time
                -298.66   data arrival time
                 -50.85   slack (VIOLATED)

The repair put 16 hold buffers on the reset's shared path, five at the pin,
eight behind the reset select and three at the FIFO. In capture the same path
carries the link reset's one-period bound (909 ps from the mean arrival of
link_clk), and the capture ECO could not take the buffers back:

.. code-block:: text

   8_capture_after: slow  setup wns   -321.9  failing 379
   [INFO RCX-0970] The rounds end short of the target (setup), since the clocks that miss are out of reach.

Run P has the same path, but its shift repair padded it less, and its capture
setup was +44.9 ps at sign-off. Run R reached GDS and was not signed off.

In shift every path from a reset pin ends at the D pin of a scan flop (5,460
endpoints on run R's global-route database), which takes SI while scan_en is
high, and the tester holds the resets through a pattern. The shift constraints
therefore give the reset pins the tester's 4 ns bound and no hold check
(commit aab6392), and ``make check-shift-resets`` holds the endpoint rule on
the placed layout in CI and on the final layout in ``make signoff`` (commit
33ca164). The check fails on 458 link_rst_n endpoints when SDFHx1 is left out
of the scan cells.

Run S
-----

Run S is run R's checkout with those shift constraints (commit 33ca164). Up
to the tree stage its databases equal run R's. From the shift repair on, no
buffer pads a reset path, and the func timing of the shift stage's database
at global route shows the difference:

.. list-table::
   :header-rows: 1

   * - After the shift repair at global route (flow, SS)
     - Run R
     - Run S
   * - func setup WNS, endpoints failing
     - -36.9 ps, 23
     - +11.8 ps, 0
   * - shift hold WNS at FF, endpoints failing
     - -4.2 ps, 17
     - -4.4 ps, 19

The shift misses left at global route are link-to-mesh synchronizer first
stages, which the shift ECO repairs on the extracted layout. CI on the same
commit then failed the floorplan check on the placed design, which run R
shares:

.. code-block:: text

   FAIL sram_pins              u_link1.u_tx_fifo.g_ram\[0\].u_ram.u_macro faces west, its 60 drivers lie east (x 127.5)

The write registers of port 1's first transmit FIFO had been placed behind
it, between it and the second FIFO (driver mean x 126.6 against the macro's
middle at 123.6; run P's stood at x 118.9). Run S was stopped at global route.
Placement trials of the CI flow tried three changes. With the FIFOs facing
away from the middle, two FIFOs of port 0 failed, since the write registers
stand toward the middle. Soft blockages in the channels between a port's
FIFOs pushed the registers of two FIFOs to their back sides. With the first
FIFO of each port 20 um from the middle instead of 16, every floorplan check
passed (driver mean x 123.7 against 127.5), and 12 um failed again. Commit
29cdf8b takes 20 um.

Run T
-----

Run T is the layout of commit 29cdf8b: the fixed RTL, the shift constraints
of run S and the transmit FIFOs 20 um from the middle. It was built by ``make
gds views`` in a clean checkout, and every floorplan check passed in CI on
the same commit. Detailed routing ended with no marker after its first pass.
The flow's figures at SS after the ECO stage, before sign-off:

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Run P
     - Run T
   * - setup WNS, func and capture, mesh / link (ps)
     - +45.4 (worst clock)
     - +7.8 / +23.8
   * - setup WNS, shift (ps)
     - +95.1
     - +87.7
   * - hold WNS at FF, worst mode (ps)
     - +1.1
     - +5.3
   * - hold buffers
     - 4,220
     - 4,365
   * - router markers
     - 0
     - 0

The mesh path at +7.8 ps runs from a link status crossing register into a
limiter's permit flop, in func and capture alike. Its whole sign-off run
(``make signoff SIGNOFF_FLAGS=--record``, in the clean checkout brought
forward to commit 83642cf, which adds run T's hand-off views and changes no
input of the layout) passed the project's own checks (scan shift through 16
chains and 17,089 flops, clock report, controllers, four-state reset, final
floorplan and the shift reset endpoints) and had not ended when these records
were written. By then 23 checks had passed, and drc had failed:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 11 s
   PASS  lvs          7 of 7 items passed, 1586 s
   PASS  ir           2 of 2 items passed, 2614 s
   PASS  electrical   19 of 19 items passed, 2641 s
   PASS  slack        54 of 54 items passed, 2651 s
   FAIL  drc          3 of 4 items passed, 2254 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (157.15, 87.61) in dvmp, (162.62, 11.47) in dvmp; stock blocks have none

It is the rule of run M's single marker, which the router's own check does
not see. The two markers are listed in ``signoff/pending`` and were not yet
analyzed. The clocks, sdc, constrained, exceptions, goals and record checks
had no verdict, and the run's figures were not yet written, so run T has no
sign-off figure yet. ``make check-views``
failed on its views at FF in func and capture, where the model of scan_in[0]
reads 5.5 ps pessimistic for the lumped wire load whose written reason held
only at SS. With that reason extended to FF (commit 3a2c834) it passes in every mode
and corner, and still fails on the raised func model.

Run U
-----

Run U is run T's layout routed again from M2 up (commit 533b611). Run T's
two V0.M1.AUX.3 markers lay where the router had joined two M2 pieces of a
net (``_020741_`` at an OR2x2 pin B, ``_030458_`` at an AO21x1 pin A1) by an
M1 stub of 18 nm between two VIA12s, straight across the pin's 18 nm wide
horizontal M1 finger. Each marker is the box of the cell's V0 under that
finger: the rule wants the V0 as wide as its M1 across the M1's length, and
the stub and the vias' M1 made the M1 there wider than the V0 on both sides.
The router could use M1 because the detailed route stage and the routed
repair loop named M1 as their lowest layer, which the platform's own flow
does not; run T had 714 um of M1 signal wire. Both now start at M2. Run U
restarts from run T's global route (``7_shift_global``, commit 29cdf8b,
whose stages up to there have the same inputs), so placement, tree and
pins are run T's, and ``make gds views`` in its checkout rebuilt the rest.
Detailed routing ended with no marker after its first pass, with no M1 signal
wire, 561,813 um of wire against run T's 561,459, and 863,000 vias. In the
ECO stage the limits round added 10 buffers on 8 nets and the func round 8
hold buffers; capture and shift had nothing to repair. The flow's figures at SS after the
ECO stage, before sign-off:

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Run T
     - Run U
   * - setup WNS, func and capture (ps)
     - +7.8
     - +9.4 (func), +9.5 (capture)
   * - setup WNS, shift (ps)
     - +87.7
     - +87.7
   * - hold WNS at FF, worst mode (ps)
     - +5.3
     - +5.0
   * - hold buffers
     - 4,365
     - 4,373
   * - M1 signal wire (um)
     - 714
     - 0
   * - router markers
     - 0
     - 0

Three DRC draws of run U's layout (``signoff run signoff/dvmp.toml --only
drc``, with no seed and with ``--seed 1`` and ``--seed 2``, each with its own
``--out``) found no V0.M1.AUX.3 marker and no marker of any judged rule. The
first of them failed only because the pending row of run T's two markers
then had nothing under it, and the row was removed (commit f2bdc64). The
three draws counted 77,130, 82,353 and 75,461 markers of the rules that
stock blocks break too, which sign-off does not judge; a fourth (``--seed
3``) passed too, with 74,805. Whether the draws overlap was not worked out,
and windows that no draw took were not checked. ``make check-views`` passes
on run U's views in every mode at SS and FF, and fails on the raised func
model as it must.

Its whole sign-off run (``make signoff SIGNOFF_FLAGS=--record`` in run U's
checkout, brought forward to commit f2bdc64, which adds the hand-off views
of run U and removes the pending row, and changes no input of the layout)
passed the project's own checks (scan shift through 16 chains and 17,089
flops, clock report, controllers, four-state reset, final floorplan and the
shift reset endpoints) and gave SIGNOFF PASS with 29 checks passed and
``runs/signoff.csv`` written (``runs/signoff-excerpt.txt``; 5,535 s for the
sign-off call). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run P
     - Run U
   * - setup slack at SS, func / capture / shift (ps)
     - +71.6 / +44.9 / +100.9
     - +20.4 / +20.4 / +90.6 (func and capture: mesh +20.4, link +23.3)
   * - hold slack at FF, func / capture / shift (ps)
     - +6.4 / +6.4 / +3.0
     - +4.8 / +4.8 / +4.8
   * - port registers against the domain mean at SS, mesh / link / fabric (ps)
     - 14.9 / 9.4 / 1.2
     - 8.7 / 7.0 / 1.4
   * - static IR drop, VDD / VSS
     - 1.49% / 1.43%
     - 1.48% / 1.38%
   * - power at TT on the workload (mW)
     - 133.9
     - 134.5
   * - instances routed, SLVT share
     - 79,139, 6.1%
     - 79,197, 5.1%
   * - wire length (um), M1 signal wire (um)
     - 534,501, 732
     - 561,831, 0
   * - judged DRC markers in the standard draw
     - 0
     - 0

The setup path at +20.4 ps runs from a link status crossing register
(``u_link0.u_link_cross.status_warning[2]``) into a limiter's permit flop,
the path of run T's +7.8 ps in the flow. The clean checkout of the release
run, built from commit ac3b2a3 by ``make gds views``, gave a final database
and DEF and 16 views (LEF, netlist, SPEF, scan description, SDC and models)
byte for byte equal to run U's; its GDS differs in the header's time stamp.

Run V
-----

Run V is the release run of run U's layout. A clean checkout of commit
ac3b2a3 (run U's flow and hand-off views) was built by ``make gds views``:
its final database and DEF and its 16 views equal run U's byte for byte, and
its GDS differs only in the header's time stamp. The checkout was then
brought forward to commit b41190d, which adds run U's recorded figures
(``runs/signoff.csv``) and changes no input of the layout, so ``make`` rebuilt
nothing, and ``make signoff SIGNOFF_FLAGS=--release`` ran there. The
project's own checks passed (scan shift through 16 chains and 17,089 flops,
clock report, controllers, four-state reset, final floorplan and the shift
reset endpoints), and sign-off gave SIGNOFF PASS with 30 checks passed under
the release bars, the record check (22 of 22 figures within its bars of
``runs/signoff.csv``) among them, in 5,081 s (``runs/release-excerpt.txt``).
Its 139 figures equal run U's, except the RTL simulation's time (17.6 s
against 20.4 s). Run V is release 1.0.

Runs AB and AC
--------------

Runs AB (``dvmp``) and AC (``dvmp16``) are the layouts of commit 81acce6: the
RTL with the three changes of "Three RTL faults and the scan enable tree" on
the floorplan of "Mesh pins and SRAM wrapper strips". Both were built from an
empty build folder by ``make gds`` side by side, in about 25 minutes each. The flow's figures after
the ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Run AB
     - Run AC
   * - setup WNS at SS, func and capture (ps)
     - +11.4
     - +6.6
   * - setup WNS at SS, shift (ps)
     - +43.1
     - +88.3
   * - hold WNS at FF, worst mode (ps)
     - +2.3
     - +0.3 (shift), +2.3 after the repair below
   * - global-route overflow (tracks)
     - 24
     - 20
   * - area (um2), utilization
     - 18,665, 62%
     - 20,817, 62%

Sign-off's slack check on run AC, run alone first (``signoff run
signoff/dvmp16.toml --only slack,electrical,clocks``), failed one endpoint::

    fail hold/shift/FF: -0.000239 ns (at least 0), link0_rx_flit[37] to
    u_link0.u_link_rx.flit[37]$_DFF_P_/D; 1 of 41661 endpoints miss

The ECO stage repaired hold to 2 ps, but entered the repair only for a mode
whose hold missed 0 ps, and run AC's shift mode read +0.3 ps there. Commit
7819e18 enters the repair below the 2 ps margin. Rebuilt from the routed
database, run AC's shift stage added one hold buffer and read +2.3 ps. Run
AB took the same branch in every stage as before, and its rebuilt final
database, DEF and netlist are byte for byte those of its sign-off run.

Run AB's whole sign-off run (``make signoff SIGNOFF_FLAGS=--record`` at
commit 960cc24, which adds its views) passed the project's own checks (scan
shift through 16 chains and 17,101 flops, clock report, controllers,
four-state reset, final floorplan, shift reset endpoints and the scan enable
settle check) and 28 of sign-off's checks, and failed the gate-level
simulation of the final netlist from its third random start, in every run::

    FAIL  gatesim      12 of 24 items passed, 2368 s
            fail final/test=retry: fails from seed3: BENCH FAIL retry: target 6
            flit epoch 1, current epoch 0 at 263.000 ns

Each link port has its own epoch register, which has had no reset since
commit bc59466, so the two ports can leave power-up with different epochs.
The interface allows that, since each port compares acknowledgments with its
own epoch, but the reference model kept one epoch for the block. Commit
f1fa8ac keeps one for each port. The twelve runs then passed on run AB's
final netlist from that start, and sign-off's bench, coverage, mutants and
gatesim checks, run alone on run AB, passed (24 of 24 gate-level runs, in
442 s). A second whole run (``make signoff SIGNOFF_FLAGS=--record`` in the
checkout of commit 1a8f65b, after run AC's) passed the project's own checks
and gave SIGNOFF PASS with 29 checks passed (``runs/signoff-excerpt.txt``),
with the same recorded figures as the first. Run AB's figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run U
     - Run AB
   * - setup slack at SS, func / capture / shift (ps)
     - +20.4 / +20.4 / +90.6
     - +27.6 / +27.6 / +46.3 (func and capture: mesh +27.6, link +36.1)
   * - hold slack at FF, every mode (ps)
     - +4.8
     - +2.0
   * - port registers against the domain mean at SS, mesh / link / fabric (ps)
     - 8.7 / 7.0 / 1.4
     - 11.9 / 9.2 / 0.5
   * - static IR drop, VDD / VSS
     - 1.48% / 1.38%
     - 1.48% / 1.89%
   * - power at TT on the workload (mW)
     - 134.5
     - 134.4
   * - instances routed, SLVT share
     - 79,197, 5.1%
     - 78,141, 3.9%
   * - wire length (um)
     - 561,831
     - 573,632
   * - mutants caught
     - 100%
     - 100% (30 of 30; 3 more proved equivalent, 1 set aside)
   * - judged DRC markers in the standard draw
     - 0
     - 0

The setup path at +27.6 ps runs from a target queue's acknowledge position
(``u_mesh.u_queues.g_target[9].ack_q[4]``) into a collector bank's take tag.
The shift path at +46.3 ps is the mesh controller's enable into its
functional clock gate. The worst VSS drop lies at a mesh clock buffer between
the port 0 transmit FIFOs. In the first run four mutants survived (26 of 30),
because the equivalence proofs of the survivors did not finish in 15 minutes
beside another run. In the second, three of them were proved equivalent (one
bit of a limiter's window readback and two reset conditions of the response
unit and the sync lane), and the fourth, which changes only scan mode, was
set aside by sign-off's rule.

Run AC's whole sign-off run (``make DESIGN=dvmp16 signoff
SIGNOFF_FLAGS=--record`` at commit f1fa8ac, on the layout with the shift hold
repair) passed the project's own checks (scan shift through 16 chains and
19,709 flops, clock report, controllers, four-state reset, final floorplan,
shift reset endpoints and the scan enable settle check) and gave SIGNOFF
PASS with 29 checks passed, in about 55 minutes
(``runs/dvmp16/signoff-excerpt.txt``). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run W
     - Run AC
   * - setup slack at SS, func and capture / shift (ps)
     - +25.7 / +89.1
     - +19.3 / +91.0 (func and capture: mesh +19.3, link +78.1)
   * - hold slack at FF, every mode (ps)
     - +5.2
     - +1.0
   * - port registers against the domain mean at SS, mesh / link / fabric (ps)
     - 9.3 / 18.4 / 1.0
     - 6.2 / 5.1 / 1.1
   * - static IR drop, VDD / VSS
     - 1.56% / 1.43%
     - 1.56% / 1.42%
   * - power at TT on the workload (mW)
     - 138.0
     - 137.8
   * - instances routed, SLVT share
     - 92,928, 4.0%
     - 91,931, 4.3%
   * - mutants caught
     - 29 of 30
     - 30 of 30
   * - judged DRC markers in the standard draw
     - 0
     - 0

The setup path at +19.3 ps runs from a target queue's acknowledge position
(``u_mesh.u_queues.g_target[0].ack_q[0]``) into a collector bank's priority
register, the same kind of path as run AB's. Hold at +1.0 ps lies on a shift
path between two tracker list rows (``g_list[132]`` to ``g_list[134]``), 1.3 ps
under the flow's +2.3 ps after the repair.

Further DRC draws (``signoff run --only drc --seed 1``, each with its own
``--out``) passed on both layouts, with no judged marker: run AB's in 68 of
336 windows (81,442 markers of the 17 rules that stock blocks break too) and
run AC's in 74 of 368 (81,370 markers of 15 such rules).

Runs AD and AE
--------------

Runs AD (``dvmp``) and AE (``dvmp16``) are the layouts of commit f0f0d16,
whose collector stalls a bank's take for the ack-mask clear only in a cycle
in which the bank takes ("Sustained unicast rate", section Requester timing).
The floorplan and flow are those of runs AB and AC. Both were built by ``make
gds`` side by side from synthesis on, in about 21 minutes each, and reached
GDS with no router marker. The flow's figures after the ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Run AD
     - Run AE
   * - setup WNS at SS, func and capture (ps)
     - +51.1
     - +77.7
   * - setup WNS at SS, shift (ps)
     - +87.0
     - +81.2
   * - hold WNS at FF, worst mode (ps)
     - +2.1 (shift)
     - +2.1 (shift)
   * - global-route overflow (tracks)
     - 34
     - 21
   * - area (um2), utilization
     - 18,677, 62%
     - 20,928, 62%

Sign-off's slack and electrical checks, run alone on each layout first,
passed. Run AD's whole sign-off run (``make signoff SIGNOFF_FLAGS=--record``
at commit ea6257c, which adds the views of both runs) passed the project's
own checks (scan shift through 16 chains and 17,101 flops, clock report,
controllers, four-state reset, final floorplan, shift reset endpoints and
the scan enable settle check) and gave SIGNOFF PASS with 29 checks passed,
in about 55 minutes (``runs/signoff-excerpt.txt``). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run AB
     - Run AD
   * - setup slack at SS, func and capture / shift (ps)
     - +27.6 / +46.3 (func and capture: mesh +27.6, link +36.1)
     - +67.2 / +89.9 (func and capture: mesh +67.2, link +105.8)
   * - hold slack at FF, every mode (ps)
     - +2.0
     - +2.2
   * - port registers against the domain mean at SS, mesh / link / fabric (ps)
     - 11.9 / 9.2 / 0.5
     - 10.1 / 6.2 / 1.5
   * - insertion delay and skew at SS, mesh (ps)
     - 217.8, 36.3
     - 222.6, 51.2
   * - static IR drop, VDD / VSS
     - 1.48% / 1.89%
     - 1.48% / 1.38%
   * - power at TT on the workload (mW)
     - 134.4
     - 134.5
   * - instances synthesized, routed, SLVT share
     - 67,639, 78,141, 3.9%
     - 67,726, 78,251, 4.9%
   * - hold buffers
     - 2,865
     - 3,125
   * - ``bench_unicast_cycles_per_op``
     - 2.01 (requester sending in the cycle of the credit)
     - 2.00 (from the cycle after)
   * - mutants caught
     - 30 of 30
     - 30 of 30 (3 more proved equivalent, 1 set aside)
   * - judged DRC markers in the standard draw
     - 0
     - 0

The setup path at +67.2 ps runs from a link status crossing register
(``u_link1.u_link_cross.status_warning[2]``) into a limiter's permit flop, the
kind of path that bound run U. No collector path is among the five worst mesh
paths of the report, which reach +75.5 ps, so the stall's new term costs no
margin that binds. Hold at +2.2 ps lies on a shift path between two tracker
list rows (``g_list[148]`` to ``g_list[147]``). The mesh skew grew from 36.3
to 51.2 ps, still under 80 ps. Its earliest sink is reached at 171.4 ps
against a mean of 206.7 ps, and which sinks those are was not traced.

Run AE's whole sign-off run (``make DESIGN=dvmp16 signoff
SIGNOFF_FLAGS=--record``, started at commit ea6257c beside the last checks of
run AD's) passed the project's own checks (scan shift through 16 chains and
19,709 flops, clock report, controllers, four-state reset, final floorplan,
shift reset endpoints and the scan enable settle check) and gave SIGNOFF
PASS with 29 checks passed, in about 60 minutes
(``runs/dvmp16/signoff-excerpt.txt``). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run AC
     - Run AE
   * - setup slack at SS, func and capture / shift (ps)
     - +19.3 / +91.0 (func and capture: mesh +19.3, link +78.1)
     - +83.6 / +84.1 (func and capture: mesh +83.6, link +105.3)
   * - hold slack at FF, every mode (ps)
     - +1.0
     - +3.6
   * - port registers against the domain mean at SS, mesh / link / fabric (ps)
     - 6.2 / 5.1 / 1.1
     - 11.2 / 6.2 / 1.0
   * - static IR drop, VDD / VSS
     - 1.56% / 1.42%
     - 1.56% / 1.42%
   * - power at TT on the workload (mW)
     - 137.8
     - 138.5
   * - instances synthesized, routed, SLVT share
     - 79,978, 91,931, 4.3%
     - 80,057, 92,934, 5.8%
   * - hold buffers
     - 3,404
     - 3,619
   * - ``bench_unicast_cycles_per_op``
     - 2.01 (requester sending in the cycle of the credit)
     - 2.00 (from the cycle after)
   * - mutants caught
     - 30 of 30
     - 30 of 30 (2 more proved equivalent, 1 set aside)
   * - judged DRC markers in the standard draw
     - 0
     - 0

The setup path at +83.6 ps runs from a reduced-rule register of the register
block (``u_mesh.u_regs.reduced_n_reg[127]``) into a limiter's permit flop.
Hold at +3.6 ps lies on a shift path from a target queue's head register into
one of its slots (``g_target[14].head_q[0]`` to ``g_slot[23].tag_q[7]``).
Neither layout needed an ECO beyond the flow's own stage, so no ECO script or
patch stays in the tree for them.

Further DRC draws (``signoff run --only drc --seed 1``, each with its own
``--out``) passed on both layouts, with no judged marker: run AD's in 68 of
336 windows (83,270 markers of the 16 rules that stock blocks break too) and
run AE's in 74 of 368 (81,524 markers of 16 such rules).
