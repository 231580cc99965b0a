First placements
================

The layout stages were run through global placement, scan stitching and
design repair on the full RTL, at the slow corner (SS) with ideal clocks,
placement parasitics, scan flops, clock gates, 5% derates and the setup
uncertainties of the specification. Timing is that of func mode; capture mode
gave the same worst paths. Hold, the clock tree and routing were not run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Synthesized cells
     - Area (um2)
     - mesh_clk WNS / TNS (ps)
     - link_clk WNS (ps)
     - fab_clk WNS (ps)
     - Floorplan check
   * - A
     - aea8296
     - placed
     - 95,756
     - 21,293
     - -6.2 / -6.2
     - +82.6
     - +1711.6
     - FIFO pins face away from their cells
   * - B
     - 27d44ac
     - placed
     - 80,165
     - 20,145
     - -23.1 / -63.4
     - +43.3
     - +1710.6
     - one port 0 FIFO faces away from its cells
   * - C
     - 27d44ac
     - placed
     - 80,165
     - 20,166
     - -22.8 / -22.8
     - +75.9
     - +1711.8
     - passes
   * - D
     - 35ffeda
     - placed
     - 68,294
     - 18,134
     - +17.2 / 0
     - +157.6
     - +1711.5
     - passes

Area is that of every placed cell, taps and SRAMs included. Run D has
NUM_TARGETS at 12, in a core of 206.01 by 147.15 um; the runs before it had
16. No run reached routing, so overflow, hold and DRC counts have no entry
yet.

SRAM orientation
----------------

Run A placed the transmit FIFOs on the north side of the link band facing
outward, towards their port's half of the band. The floorplan check found the
cells joined to their pins on the other side:

::

    FAIL sram_pins  u_link0.u_tx_fifo.g_ram\[0\].u_ram.u_macro faces west, its cells lie east (x 117.8)

Each FIFO is written by a port scheduler in the mesh and read by link tx, and
the placer gathers both near the middle of the die. The FIFOs were turned to
face the middle (run B). With the inner macros 6 um from the middle, the
innermost port 0 FIFO then had its cells on its back side (x 97.0 against a
macro centre of about 101.5), because the two groups left the link logic no
room between them. Moving each group 16 um from the middle (run C) gave that
logic a 32 um channel, and every SRAM now faces its cells.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Slack (ps)
     - Start
     - End
   * - C
     - mesh_clk
     - -22.8
     - u_mesh.g_limiter[0].u_limiter.permit
     - u_mesh.g_limiter[11].u_limiter.in_flight[5]
   * - C
     - mesh_clk
     - +0.5
     - u_mesh.u_queues.g_target[4].head_q[6]
     - u_mesh.u_queues.g_target[4].head_q[4]
   * - C
     - link_clk
     - +75.9
     - u_link0.u_link_rx.flit[31]
     - u_link0.u_link_tx.limit[4]
   * - D
     - mesh_clk
     - +17.2
     - u_mesh.u_tracker.prefetch_read_q[2]
     - u_mesh.u_queues.g_target[2].head_q[0]
   * - D
     - mesh_clk
     - +45.5
     - u_mesh.u_regs.reduced_n_reg[99]
     - u_mesh.g_limiter[8].u_limiter.permit
   * - D
     - mesh_clk
     - +56.8
     - u_mesh.u_queues.g_target[5].ack_q[3]
     - u_mesh.u_collector.g_bank[0].priority_q[11]
   * - D
     - link_clk
     - +157.6
     - u_reset_sync_link.u_sync.sync_stages
     - u_link1.u_link_tx.sent_gray[24]

In run C the worst mesh path ran 18 cells deep: a limiter's permit selects the
port's targets for a push, and that choice feeds the in-flight count of every
other limiter of the port through a chain of full adders (969 ps of arrival
against 946 ps required). With twelve targets (run D) the longest mesh paths
are the queue head updates from the tracker's prefetch read, and the longest
link path is the fan-out of the link reset synchronizer, which the clock tree
and repair after it will buffer.

Figures of run D
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps and SRAMs aside)
     - 72,883
   * - flops (scan / controller)
     - 17,642 / 27
   * - clock gates
     - 1,158
   * - buffers / inverters
     - 2,202 / 14,597
   * - taps
     - 4,778
   * - SLVT share of placed cells
     - 2.7% (synthesis 1.2%)
   * - utilization, synthesized cells and SRAMs / placed design
     - 54.0% / 59.8%
   * - scan chains (mesh, link, fabric)
     - 12 of 1,263 or 1,264, 3 of 795, 1 of 92

The picture ``placed.png`` shows run D: placement density with the SRAMs.

Checks
------

The placed netlist of run C was proved equal to the RTL in 48 s and that of
run D in 36 s, with scan held off and the x that the RTL leaves (reads past
the end of the FIFO slot arrays) taken as don't-care. The same proof of run
A, with x held to its simulated value, ended after 18 minutes without a
verdict (exit 2). The early sign-off run passed lock, taps, constraints,
exceptions and SDC in all three modes on the DEF of run C (9.5 minutes) and
of run D (7.7 minutes).

Open
----

Static IR drop, hold and clock insertion were not measured, since the flow
stops before the clock tree. Timing here uses ideal clocks and placement
parasitics.
