Derivative at 16 target slots: runs W and X
===========================================

Run W is the first full pass of ``dvmp16``: the RTL of commit 8686c4b built
with NUM_TARGETS defined as 16, synthesized, placed, given its clock trees,
repaired in each mode, routed, repaired on the routed design and merged to
GDS by ``make DESIGN=dvmp16 gds`` with the flow of that commit, in 52 minutes
on 8 threads. ``make DESIGN=dvmp16 signoff`` then built its views, ran the
project's own checks and the whole sign-off run on it. Run X is run W from
the global-route stage on, with the hold repair settings of commits b914707
and ac02565, built apart in ``build/dvmp16-x``.

Placement
---------

Synthesis gave 80,055 instances, 19,720 registers and 17,841 um2 with the
macros (trial synthesis at 16 targets: 80,165). The core derived at 54% and
1.4:1 is 216.594 x 154.710 um. With the limiter change of commit 8686c4b the
limiter path that failed run C by 22.8 ps is off the worst list:

.. code-block:: text

   mesh_clk wns -22.055480 tns -22.1
   link_clk wns 51.484313 tns 0.0
   Startpoint: u_mesh.u_queues.g_target[13].ack_q[0]$_DFFE_PP_
   Endpoint: u_mesh.u_collector.g_bank[0].priority_q[15]$_DFFE_PP_
                                -22.06   slack (VIOLATED)

The worst path into an in-flight count has +28.0 ps, and into a permit
+29.0 ps. The one failing endpoint is the collector's round-robin pick over
16 targets, 20 cells from a queue's acknowledgment position. The tree-stage
repair closes it (+44.7 ps in func). The 12-slot build of the same RTL
places at +16.6 ps on mesh_clk and +44.9 ps on link_clk (run D before the
change: +17.2 and +157.6 ps). The CI flow of both designs (equivalence, early
sign-off, floorplan, scan shift and shift reset checks) passed on these
placements. ``placed.png`` in this folder shows the placement density.

Trees, routing and repair
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (flow figures, SS setup and FF hold)
     - W setup (ps)
     - W hold (ps)
     - X setup (ps)
     - X hold (ps)
   * - trees, func
     - +44.7
     - +5.1
     - same database
     -
   * - global routes, func
     - +18.4
     - +5.4
     - +18.4
     - +3.5
   * - global routes, shift after its repair
     - +84.5
     - -0.5
     - +84.4
     - -4.5
   * - routed, func and capture
     - +10.9
     - +5.5
     - +6.9
     - +3.0
   * - routed, shift after the ECO stage
     - +85.4
     - +5.5
     - +85.4
     - +0.3
   * - hold buffers in the final layout
     - 4,334
     -
     - 2,682
     -

Global routing left 2 overflowing tracks on 2 gcell edges (X: 3), and
detailed routing ended with no marker in either run. The trees are those of
the tree stage in both runs (final layout, SS, func and capture):

.. code-block:: text

   clock      sinks  srams    min_ps    max_ps  skew_ps  mean_ps verdict
   mesh_clk   17058     16     173.6     222.3     48.6    204.2 pass
   link_clk    2563      8     138.5     157.8     19.3    153.8 pass
   fab_clk       96      0      97.9      98.9      1.0     98.6 pass

Run W's hand-off models state ``max_clock_tree_path`` of 272.7 ps on
mesh_clk and 212.9 ps on link_clk at SS for the smallest input slew (305.3
and 245.4 ps at the largest), 50 and 55 ps above the clock report, and under
350 ps. Before routing, at the tree stage, the same report gave 300.0 ps on
mesh_clk and 222.8 ps on link_clk, as run F's estimate did on the 12-slot
block (319.6 ps before routing, 221.0 ps routed).

Hold on global routes
---------------------

``make hold-estimates`` on run W timed every endpoint's hold at FF in each
mode on the last global-route database (a fresh global route of
``7_shift_global``) and on the routed database with its extracted SPEF. All
41,736 endpoints of func and capture and 42,004 of shift joined. By class,
the estimate differs from extraction by a median of -1.6 to +0.8 ps. The
ends that the global-route stages padded, and their extracted slack:

.. code-block:: text

   mode     endpoint                    padded   worst      p5  median     p95  global diff median diff p95
   func     scan input                    1161    14.3    20.6    26.3    36.2    25.4        -1.2      2.3
   func     SRAM input                     156    20.3    24.5    34.3    42.2    32.8        -1.1      5.3
   func     register                        97    25.2    27.3    31.5    38.0    34.1         2.3      3.7
   func     synchronizer first stage        15    20.4    20.8    25.8    30.1    23.6        -2.6      6.4
   mode      padded     p95 ECO bound  margin padded <0  ends <0   worst  beyond
   func        1429     3.0      -0.5       3        70       70    -6.5       0
   shift         76     0.3      -1.8       1         4        5    -7.2       0
   capture       13    -1.6     -11.3      -1         0        0     0.3       0
   one margin for the three global-route stages: 3 ps

The padded func ends stood 25 ps above zero on the global routes
themselves, so the over-padding of release 1.0 (scan inputs 27 ps above
zero) did not come from the estimate. The func repair on global routes
padded ends that met its 5 ps margin: it inserted 1,423 hold buffers where
14 ends were under it. Commit b914707 repairs on global routes to the 3 ps
that the comparison gives, at the ends under it only, and commit ac02565
does the same in the routed repair, whose shift stage in run W put 221
buffers against one end that missed by 1.4 ps. The margin takes an ECO reach
of 10 ps, about one buffer at FF, which is a choice and not a measured
capacity.

Run X, with both changes, has 1,652 hold buffers fewer than run W and ends
at +0.3 ps of hold in the flow's own timing, where run W kept +5.5 ps. The
shift stage on global routes left one end at -4.5 ps, which the routed
repair mended with one buffer. Sign-off's slack, clocks and electrical
checks passed on run X (``signoff run signoff/dvmp16.toml -D
flow=build/dvmp16-x/flow --only slack,clocks,electrical``), with setup +24.7 ps at SS in
func and capture, +89.0 ps in shift, and hold +3.1 ps at FF (run W: +25.7,
+89.1 and +5.2 ps). The routed ECO stage repairs to 0 ps, and the flow and
sign-off have differed by up to 1.2 ps on hold, so the ECO margin is a
question for the next pass. On run X the same comparison finds 9 padded
func ends, 51 shift and 29 capture, which end 14 to 39 ps above zero because
a hold buffer at FF adds about 13 ps, and derives a margin of 4 ps.

Sign-off of run W
-----------------

``make DESIGN=dvmp16 signoff`` on run W built the views, passed the scan
shift through all 16 chains of the final netlist (19,693 flops), the clock
report, the controller simulation, the four-state reset check, the floorplan
check of the final layout and the shift reset check, and then ran the whole
sign-off (82 minutes). It gave SIGNOFF FAIL with 28 checks passed and two
failed, both for want of a file that closure writes
(``runs/dvmp16/signoff-excerpt.txt``):

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file handoff/dvmp16/*.lib
   PASS  slack        54 of 54 items passed, 2665 s
   PASS  clocks       27 of 27 items passed, 4922 s
   PASS  ir           2 of 2 items passed, 2624 s
   PASS  drc          3 of 3 items passed, 1962 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dvmp16: run once with --record, and commit it
   SIGNOFF FAIL dvmp16 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Both stand in ``signoff/pending``. Every timing, layout and function check
passed in func, shift and capture:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run W)
     - Value
   * - setup at SS, func and capture
     - +25.7 ps (``u_regs.ops_completed`` counter)
   * - setup at SS, shift
     - +89.1 ps
   * - hold at FF, every mode
     - +5.2 ps
   * - port registers against their domain's mean at SS
     - 9.3 ps mesh, 18.4 ps link, 1.0 ps fabric
   * - static IR drop
     - 1.56% VDD, 1.43% VSS (estimate: 3 mW per SRAM, assumed bumps)
   * - power at TT on the workload
     - 138.0 mW, 110.6 mW of it in the SRAMs (estimate)
   * - synthesized instances (sign-off count)
     - 80,041
   * - DRC
     - 0 judged markers in the standard draw (74 of 368 windows)
   * - mutants at 16 slots
     - 29 of 30 and 20 of 20 (survivor 8, which the ahb run now catches)

The 12-slot block on main (run Y)
---------------------------------

Run Y is ``make DESIGN=dvmp gds`` at commit 04706e1: the 12-slot build of
the same RTL, with the limiter change and the new hold settings, in the
fixed core of ``dvmp``. It reached GDS in 35 minutes with no router marker,
78,181 instances and 2,875 hold buffers (run U, release 1.0: 79,197 and
4,373). Sign-off's slack and electrical checks (``--only
slack,electrical``) passed:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run U (release 1.0)
     - Run Y
   * - setup at SS, func and capture
     - +20.4 ps
     - +16.5 ps
   * - setup at SS, shift
     - +90.6 ps
     - +51.7 ps
   * - hold at FF, every mode
     - +4.8 ps
     - +0.7 ps

Run Y was not signed off as a whole, and the drop in shift setup was not
traced. Its hold of +0.7 ps at FF is the routed repair working to 0 ps on
the ends that miss, so the ECO margin needs the same look as in run X.

Open
----

- The round-trip bound at the pins measures 194 link cycles (176 ns) at 16
  slots, below the plan's about 210. The entries of a stream fall into one
  collector bank, so the acknowledgments of one operation are taken one at a
  time ("DVM message proxy interface", section Throughput).
- The hand-off views of ``dvmp16`` are built but not committed, so the
  rebuilt check fails (``signoff/pending``).
- Run X was timed by sign-off's slack, clocks and electrical checks only,
  not by the whole sign-off.
- The 12-slot block on main's RTL and flow (run Y) has passed sign-off's
  slack and electrical checks only.
