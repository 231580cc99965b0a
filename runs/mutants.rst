Mutants
=======

The sign-off command's mutants check runs in CI with the bench. It draws 30
mutants over all modules and 20 more in control logic. At commit 2f0b8f6 it
passes both bars:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before the added checks (094568d)
     - After (2f0b8f6)
   * - all
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - control
     - 14 of 20
     - 16 of 20
     - 18 of 20

Three survivors were answered with new checks: a pin-level pacing check of
the window rules and a burst against a two-in-40 rule (limiter window,
mutant 33), the reduced rules of a high target made to matter at the pins and
every limiter register read back (mutant 101), and four SYNCs that each wait
for one last target (sync position limit, mutant 9).

Four survive and stay listed here:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it yet
   * - 28
     - tracker, bit 3 of the entry compare of entry 41
     - more than 256 operations pass through the tracker in several runs;
       the stimulus that would expose it is not yet known
   * - 31
     - limiter window rule 0 of target 7 stuck, push case
     - it makes the limiter stricter, delaying a back-to-back flit by about
       one cycle; the specification fixes no exact schedule, so no pin check
       can tell it from the design
   * - 102
     - collector, the test that a queue head is the entry taken a cycle
       earlier, inverted
     - two targets acknowledging one operation 0, 1 or 3 link cycles apart
       did not expose it
   * - 103
     - link 1 FIFO, the settle count after a reset
     - flits right after a link reset and a mesh reset with waiting entries
       did not expose it; in zero-delay simulation the pointers may settle
       before the handshake ends
