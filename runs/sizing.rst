Sizing: NUM_TARGETS from the first synthesis
============================================

NUM_TARGETS is set once, after the first synthesis, to the even value from 12
to 24 whose netlist comes nearest 50,000 instances. The counts below are the
synthesis tool's own, at the slow corner with LVT, RVT and SLVT cells, before
placement, scan, taps and the clock tree. They include the 14 macros.

.. list-table::
   :header-rows: 1

   * - NUM_TARGETS
     - RTL
     - Instances
     - Registers
     - Cell area (um2, with macros)
   * - 12
     - 871fd7a plus the mesh units of aea8296
     - 81,834
     - 17,669
     - 16,992
   * - 16
     - the same
     - 95,970
     - 20,101
     - 18,939
   * - 24
     - the same
     - 123,198
     - 25,334
     - 22,603
   * - 12
     - e7f549b (storage rows behind clock gates)
     - 68,294
     - 17,669
     - 16,138
   * - 16
     - e7f549b
     - 80,165
     - 20,229
     - 17,914

No value in the range comes near 50,000. The smallest, 12, is nearest and is
the one set. Storage dominates the count: the 256-entry tracker (entry state,
pending counts, the allocation-order list and the free list) and the 32-deep
queue of every target are held in flops by the plan, about 10,000 flops at 12
targets, and each flop row needs its write logic. Nothing was cut or added to
approach the figure.

At 12 targets a broadcast takes 6 link cycles, and the full-rate round trip is
QUEUE_DEPTH x 6 = 192 link cycles (175 ns) before the proxy's own latency.
