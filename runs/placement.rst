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

Area is that of every placed cell, taps and SRAMs included, in a core of
216.97 by 154.98 um (run C). No run reached routing, so overflow, hold and DRC
counts have no entry yet.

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

Worst paths of run C
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack (ps)
     - Start
     - End
   * - mesh_clk
     - -22.8
     - u_mesh.g_limiter[0].u_limiter.permit
     - u_mesh.g_limiter[11].u_limiter.in_flight[5]
   * - mesh_clk
     - +0.5
     - u_mesh.u_queues.g_target[4].head_q[6]
     - u_mesh.u_queues.g_target[4].head_q[4]
   * - mesh_clk
     - +1.4
     - u_mesh.u_queues.g_target[5].head_q[0]
     - u_mesh.u_collector.g_bank[0].priority_q[15]
   * - link_clk
     - +75.9
     - u_link0.u_link_rx.flit[31]
     - u_link0.u_link_tx.limit[4]
   * - link_clk
     - +93.7
     - u_link0.u_link_rx.flit[31]
     - u_link0.u_link_tx.replay_next[6]

The worst mesh path runs 18 cells deep: a limiter's permit selects the port's
targets for a push, and that choice feeds the in-flight count of every other
limiter of the port through a chain of full adders (969 ps of arrival against
946 ps required). In run A the worst path was a queue head update, 14 cells
from u_mesh.u_queues.g_target[3].head_q[5] to head_q[7].

Figures of run C
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps and SRAMs aside)
     - 85,370
   * - flops (scan / controller)
     - 20,202 / 27
   * - clock gates
     - 1,286
   * - buffers / inverters
     - 2,507 / 16,779
   * - taps
     - 5,138
   * - SLVT share of placed cells
     - 2.8% (synthesis 2.1%)
   * - utilization, synthesized cells and SRAMs / placed design
     - 53.9% / 60.0%
   * - scan chains (mesh, link, fabric)
     - 12 of 1,461 or 1,462, 3 of 857 or 858, 1 of 96

The picture ``placed.png`` shows run C: placement density with the SRAMs.

Checks of run C
---------------

The placed netlist of run C was proved equal to the RTL in 48 s, with scan
held off and the x that the RTL leaves (reads past the end of the FIFO slot
arrays) taken as don't-care. The same proof of run A, with x held to its
simulated value, ended after 18 minutes without a verdict (exit 2). The early
sign-off run on run C's DEF passed lock, taps, constraints, exceptions and SDC
in all three modes (SIGNOFF PARTIAL, 9.5 minutes).

Open
----

The synthesized netlist holds about 80,000 cells against a planned 50,000.
The mesh clock misses by 22.8 ps at placement, within the 50 ps allowed there
but with no clock tree yet. Static IR drop, hold and clock insertion were not
measured, since the flow stops before the clock tree.
