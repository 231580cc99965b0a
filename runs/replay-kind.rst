Replayed SYNC sent as an operation
==================================

The unit testbenches in ``tests/unit`` had fallen behind the RTL, and two of
them had no runner. Brought up to date (``make unit``), they found a fault in
the frozen RTL that the top-level testbench had passed: a SYNC that a
link-level retry sends again leaves the block with kind 0, as an operation.
Runs N, P and Q carry the fault. Run R is the first layout without it.

Unit benches
------------

Each bench was brought to the current port lists and reset rules without
weakening a check. The register bench did not drive the bridge's pin reset
(``fab_rst_n``), which the bridge gained after the bench was written, so every
read stayed in reset. The mesh bench no longer built, because its register stub
lacked ``crossing_clear``. The link port bench expected the sent counts to
clear in a link reset, which they no longer do ("DVM message proxy interface",
section Reset of one domain). The link port bench now also compares every
replayed flit with its first send, bit for bit, and that check failed the
``retry`` and ``window`` runs:

.. code-block:: text

   ERROR 704480 replayed flit lseq 22 differs from its first send in bits 00000000000000000000000000000001
   ERROR 704480 flit lseq 22: got target 4 seq 2 kind 0, want target 4 seq 2 kind 1

Cause and fix
-------------

The replay buffer stores only the flit bits that can be nonzero. Its pattern
of used bits left out bit 0 and kept bit 1, while the kind field is bits 1:0
and only bit 1 is always zero in a sent flit, so the SYNC bit was dropped.
Commit bcc1ccc keeps bit 0 and leaves out bit 1. The synthesized netlist grows
by the one stored bit and its read path. The frozen core and die are
unchanged.

The top-level testbench passed the fault, because its ``retry`` run sent only
TLBIs and no SYNC was ever replayed. Commit 28115c3 mixes SYNCs into every
replayed range of that run and fails the run if a retry replays no SYNC. On
the RTL before the fix it fails:

.. code-block:: text

   test=retry                0.4 s  BENCH FAIL retry: target 6 got op 0 (opcode 5 txn 000 src 000) with kind 0 at 263.000 ns

.. list-table::
   :header-rows: 1

   * - Bench
     - Before the fix (RTL of 094568d)
     - After (bcc1ccc, 28115c3)
   * - ``tests/unit/limiter.sh``, seeds 1 to 3
     - no runner; 3 of 3 pass
     - 3 of 3 pass
   * - ``tests/unit/regs.sh``, seeds 1 to 3
     - no runner; 0 of 1 (stale bench)
     - 3 of 3 pass
   * - ``tests/unit/mesh.sh``, seeds 1 to 3 at 12, 16 and 24 targets
     - did not build (stale stub)
     - 9 of 9 pass
   * - ``tests/unit/link_port.sh``, nine runs
     - 7 of 9 (``link_reset`` stale; ``retry``, ``window`` the fault)
     - 9 of 9 pass, also at 12 and 24 targets and on port 1
   * - top-level ``test=retry``
     - pass (no SYNC replayed)
     - pass, 31 and 6 SYNC flits replayed on ports 0 and 1

Each runner was seen to fail on a broken copy of the RTL: the limiter bench
on a gap halved in ``dvmp_limiter``, the mesh bench on a sync lane that counts
one early and on the same halved gap, and the link port bench on sent counts
that clear in a link reset. The register bench failed on its own stale
harness.

Left open
---------

- The mesh bench makes no register access, ties the fabric reset view low,
  and never uses the reduced rule set or the window rules. Its link side is a
  model, not the link port.
- The link port bench runs one seed a test, its ``mesh_reset`` run drains
  before the reset, and its ``status`` run has no traffic.
- The top-level ``retry`` run places its retries on the order in which the
  scheduler sends an operation's flits, and its 255-flit case leaves little
  room in the four sync slots (a SYNC every sixth operation stalled fanout at
  216 unacknowledged flits, so one in ten is used).
- The unit benches run outside CI.
