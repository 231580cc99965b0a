Clock trees, routing and the first sign-off
===========================================

The stages after placement were run on the full design at 12 targets: the
clock trees (``flow/cts.tcl``), global and detailed routing
(``flow/route.tcl``), the ECO stage on the routed design (``flow/eco.tcl``)
and the GDS merge (``flow/gds.py``). Each run was built by ``make gds`` in a
copy of the commit that it names, so that changes in the working tree did not
reach it. Setup is at the slow corner and hold at the fast one, with the
derates and uncertainties of the constraints. The figures of a run before
sign-off come from the flow's own estimates at global routing.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - mesh_clk WNS (ps)
     - link_clk WNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - Router markers
   * - E
     - da9de6c, with the first draft of the stages
     - detailed route, stopped at fill
     - +54.5
     - +134.3
     - +11.8
     - 241
     - 649
   * - F
     - 671c880
     - GDS, whole sign-off
     - +47.3
     - +116.2
     - +12.9
     - 42
     - 12
   * - H
     - 77b96ec
     - global route, stopped
     - -248.3 (worst of all clocks)
     -
     - -347.1
     - 1
     -
   * - J
     - H's placement, with the post-tree stages of d85f152
     - global route
     - +49.3
     - +114.0
     - +5.3
     - 2
     -

Run G (6161978) was stopped in its tree stage once the sign-off run on F had
shown the shift-mode hold misses and the missing port buffers, and run H
(77b96ec) took its changes together with those. Run H was stopped at global
routing, as told under Run H below.

Router markers at the mask SRAMs
--------------------------------

Run E ended detailed routing with 649 markers that no longer fell:

::

    [WARNING DRT-9910] 649 violations are left after 4 rounds; this layout does not close.

Of these, 630 lay between x 120 and 130 um, at the pin column of the two sent
mask macros on the east side of the collector, and the other 33 were M8 and
M9 supply straps 0.8 um apart, where the kit asks 1.0 um for straps of that
length. The west-facing (R0) macros stood on the 0.432 um placement grid, so
their pin column at x = 124.848 um lay exactly on an M5 track, and the router
dropped the vias of most pins into that one track (cut spacing and shorts on
V5, M5 and M6). The mirrored macros on the west side, whose pins fall between
two tracks, had none. Each R0 macro now stands 32 nm east of the grid, and
the M8 and M9 straps are 1.0 um apart. Run F ended with 12 markers, all at
the same pin column.

Global routing overflow
-----------------------

Run E overflowed on 224 gcell edges by 241 tracks, all of them with free
tracks left under the layer adjustments (0.5 on M2 and M3, 0.3 above), while
usage over the die was 31%. The adjustments were lowered to 0.3 and 0.2 for
run F, which still overflowed on 109 edges, 42 after repair:

::

    [INFO GRT-9011] Tightest area (124.3, 78.7) (126.5, 80.9) um: 110% of what detailed routing can fill; 1.1% of the die is above 100%.

Every overflowing edge was horizontal and lay over or just east of the two
sent masks. Stacked 2 um apart, the two masks of a side make a wall 68 um
tall, and routes between the collector and the logic east of it could cross
it only on M6. The masks of each side now stand 12 um apart (run G on), which
leaves M2 and M4 a channel through the wall.

Clock trees
-----------

The first tree (run E) hung each SRAM clock pin directly on the nearest leaf
net of the register tree. The insertion report then failed:

::

    mode func corner SS layout build/pnr/E/build/flow/6_cts.def
    mesh_clk   15187      0     273.0     352.4     79.4    288.0 fail insertion
    link_clk    2401      0     184.0     265.3     81.3    186.7 fail skew

The SRAM pins came 60 to 80 ps after the registers, from the leaf buffers'
extra load and wire, up to 43 um for the replay buffers. From run F on, each
SRAM clock pin has a buffer of its own beside it, driven from the net that
feeds the nearest leaf buffer. Run F's tree, before routing:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - mesh_clk insertion (ps)
     - mesh_clk skew (ps)
     - link_clk insertion (ps)
     - link_clk skew (ps)
     - fab_clk skew (ps)
   * - func, SS
     - 319.6
     - 27.7
     - 233.8
     - 37.1
     - 0.5
   * - capture, SS
     - 319.6
     - 27.7
     - 233.8
     - 37.1
     - 0.5
   * - func, FF
     - 202.0
     - 23.5
     - 142.7
     - 27.6
     - 0.5

The capture case at FF was not run on run F.

On the routed and extracted design of run F the same report gave, with
``make clock-report-final``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - mesh_clk insertion (ps)
     - mesh_clk skew (ps)
     - link_clk insertion (ps)
     - link_clk skew (ps)
     - fab_clk skew (ps)
   * - func and capture, SS
     - 221.0
     - 35.3
     - 156.2
     - 32.9
     - 0.8
   * - func and capture, FF
     - 130.3
     - 17.2
     - 89.8
     - 16.4
     - 0.4

The extracted clock wires come out well below the estimate that the tree was
planned with (M6 and M5 resistance), so the figures before routing are the
more cautious ones.

The picture ``routed.png`` shows the signal wiring of run F on M2 to M7, with
the SRAMs and without the supply grid.

Sign-off of run F
-----------------

The whole sign-off ran once, on run F, with the layout folder given by
``-D flow=build/pnr/F/build/flow``. Its report lines are kept in
``signoff-excerpt.txt`` beside this record, and each miss stands in
``signoff/pending``. The misses that belong to the layout were these:

- Capture mode at SS missed setup by 58 ps on 37 endpoints. The scan-mode
  reset path runs from mesh_rst_n through the reset logic to the target
  queues, and func mode holds it off by case analysis. The flow had repaired
  func mode only.
- Shift mode missed hold by up to 132 ps on about 230 endpoints at every
  corner. In shift every tree carries scan_clk, so the crossing flops between
  the fabric and mesh trees (127 ps and 300 ps of insertion) hold against each
  other. 34 to 41 scan outputs missed output hold by up to 40 ps.
- 55 ports met logic with no buffer between.
- The router's 12 markers at the east sent masks gave one short, which
  routing and LVS both count, and DRC found one V0 marker.

Setup in func mode held with 61.7 ps on mesh_clk and 121.7 ps on link_clk at
SS, and hold in func and capture with 5.8 ps at FF. The clocks check passed
all 27 items, port registers within 30 ps of their domain's mean among them,
with 331.6 ps as its largest latency and 30.5 ps of clock slew. Utilization
was 62.6%, with 12,623 um2 of cells in a core of 29,871 um2. The drop could not be
computed, since the workload run that gives the power fails on the final
netlist as on the RTL (2.09 mesh cycles per unicast). The other misses (the
workload rate, random starts of the gate-level runs, unread AHB inputs, and
crossings without a scheme) lie outside the layout and are listed in
``signoff/pending``.

From run H on, every port gets a buffer. Run H timed and repaired func,
capture and shift together after the tree, each at the slow and fast corner,
and run J repairs them one mode at a time.

Supply drop
-----------

With the bumps of the plan as the only sources and 3 mW in each SRAM, the
flow's own analysis of run F (slow corner, 85 mW, default activity) gave a
worst drop of 3.9% on VDD and 3.7% on VSS, at the transmit FIFO macros. These
macros are 6 um wide, so the core's M5 straps at 5.4 um gave each of them one
or two feeds, and the nearest M7 strap could lie 10 um away. The SRAM grid
got its own M5 straps at 1.08 um, and the M7 straps went from 21.6 to 10.8 um.
With the SRAM currents alone the drop fell from 3.7% to 1.5%. These figures
are estimates; sign-off's own drop check has not run.

Run H
-----

Run H added the 12 um channel between the mask SRAMs, the denser grid, port
buffers (282 on inputs and 375 on outputs) and the repair of func, capture
and shift together. Global routing overflowed on one edge by one track, at
(172.1, 37.6) um in the link band, against 109 edges over the masks in run F.
Timing did not converge. The tree stage added 11,525 hold buffers (5.3% of
the area) and still reported 325 ps of hold missed at the mesh reset
synchronizer, and at global routing the setup repair was taken back:

::

    [INFO RSZ-9930] The repair is taken back (WNS -248.334, TNS -381612.4, area -0.4%): timed in full, it ended worse than it began.
    [INFO RSZ-0046] Found 4655 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -347.148 | -120361.211 | u_reset_sync_mesh.u_sync.sync_stage0$_DFF_P_/D

Sign-off, which times one mode and corner at a time, saw at most 132 ps of
hold missed in shift mode on run F and none at the reset synchronizer. A
session with shift mode alone, on run H's tree after its hold repair, gave
55 ps as the worst hold miss and 10 ps at the mesh reset synchronizer, where
the session with all three modes had reported 325 ps:

::

    Startpoint: mesh_rst_n (input port clocked by scan_clk)
    Endpoint: u_reset_sync_mesh.u_sync.sync_stage0$_DFF_P_
             -10.21   slack (VIOLATED)

The three modes timed together in one session therefore ask for far more hold
than sign-off, and the buffers that they bring cost the setup of func mode.
The run was stopped there and was not signed off.

Run J
-----

Run J repairs one mode at a time. The tree stage (``6_cts``) repairs func
mode alone, setup at SS and hold at FF. Capture (``6_capture``) and shift
(``6_shift``) then follow, each in a session that reads only its own
constraints at both corners and repairs only what that mode misses, and a
further session times func mode on each saved database. Global routing
(``7_global``) repairs func mode on the global routes, and capture and shift
are checked and repaired on those routes in the same way (``7_capture_global``
and ``7_shift_global``). Detailed routing starts from the last of these.

Run H's hold figures most likely came from the port budgets. The port-budget procedure
that places them at the mean clock arrival finds the sinks of a clock under
the case analysis of the mode in force, and in a session that holds all three
modes the budgets of shift mode may have been taken at the scan_clk sinks of
func mode, which are the clock controllers alone. This was not confirmed in
the combined session. Timed alone, shift mode misses close to what sign-off
saw on run F (132 ps at SS and 111 ps at FF), at the same crossing flops:

::

    slow  hold  wns   -109.0  failing 248
    fast  hold  wns    -89.1  failing 487
    Endpoint u_ahb.u_req_sync.sync_stage0$_DFF_P_/D

Capture mode, timed alone after the func repair, missed setup by 86 ps on 239
endpoints, all on the scan-mode reset path from mesh_rst_n to the tracker and
the target queues. Func repair had built that net's fanout as a chain of three
buffers of about 20 loads each while case analysis held the path off. The
few-cell repair could not mend a chain, so capture setup repair may rebuffer,
but never sizes a cell down.

The database was run H's placement (77b96ec), since the stages up to
placement are unchanged, so that only the stages after the tree differ. Each
figure below comes from a fresh session on the saved database, with global
routes where named. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - 6_cts
     - func
     - +27.8
     - +15.0
     - 5,003
   * - 6_capture, before
     - capture
     - -86.4 (239 ends)
     - +15.0
     -
   * - 6_capture, after
     - capture
     - +17.7
     - +15.0
     - 2
   * - 6_capture, after
     - func
     - +17.7
     - +15.0
     -
   * - 6_shift, before
     - shift
     - +85.8
     - -89.1 (487 ends)
     -
   * - 6_shift, after
     - shift
     - +85.8
     - +6.6
     - 1,708
   * - 6_shift, after
     - func
     - +17.7
     - +15.0
     -
   * - 7_global
     - func
     - +47.9
     - +0.8
     - 647
   * - 7_global
     - capture
     - +47.9
     - +0.8
     - 0
   * - 7_shift_global, before
     - shift
     - +86.1
     - -6.3 (3 ends)
     -
   * - 7_shift_global, after
     - shift
     - +86.0
     - +10.0
     - 24
   * - 7_shift_global, after
     - func
     - +49.3 (mesh_clk), +114.0 (link_clk)
     - +5.3
     -

Against the runs before, at global routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F
     - Run H
     - Run J
   * - func setup WNS, mesh_clk (ps)
     - +47.3
     - -248.3 (all modes together)
     - +49.3
   * - func hold WNS (ps)
     - +12.9
     - -347.1 (all modes together)
     - +5.3
   * - capture setup WNS (ps)
     - not timed (-58.3 at sign-off)
     - in the figures above
     - +47.9
   * - shift hold WNS (ps)
     - not timed (-132.3 at sign-off)
     - in the figures above
     - +10.0
   * - hold buffers added after the tree
     - 5,770
     - 14,803
     - 7,384
   * - overflow (tracks on gcell edges)
     - 109 before repair, 42 after
     - 1
     - 2
   * - cell area (um2)
     - 18,758 (routed)
     - 19,487 (after the tree)
     - 18,911

The figures on global routes move by up to 14 ps of setup and 12 ps of hold
between the routes that a repair leaves and a fresh global route of the same
database. The fresh figures are the ones given. The SLVT share stayed at 3.4%
of instances after the tree. Run J was not taken to detailed routing, so
router markers, extracted timing and sign-off are not known for it. The ECO
stage now repairs func mode alone on the extracted design and leaves capture
and shift to sign-off; it has not run.

Open
----

- Capture and shift are not checked on extracted wires in the flow. The ECO
  stage repairs func mode alone, and a later miss in the other two shows only
  at sign-off.
- Func hold at FF stands at 5.3 ps on a fresh global route of the last
  database. Detailed routing and the ECO have to keep it.
- Capture mode was not timed again after the shift repair on global routes,
  which added 24 hold buffers.
- The router's markers at the east sent masks were not seen again past run F,
  since run H stopped before detailed routing, so the 12 um channel is judged
  at global routing only. The ECO stage, which routes again from the
  router's last wires, has not yet run.
- The supply drop has no sign-off figure while the workload run fails, and
  the estimates above rest on default activity.
- The capture case at FF of the tree report ran on the routed design only.
