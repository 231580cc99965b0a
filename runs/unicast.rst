Sustained unicast rate
======================

The plan gives one unicast per two mesh cycles, bound by the single-port
payload memory (one allocation write and one scheduler read per operation).
The workload run of the testbench measures ``unicast_cycles_per_op`` and fails
above 2.04. At commit 7a5192d (RTL at b9cb75e, 12 targets) it prints 2.09 and
failed:

::

    BENCH FAIL workload: unicast takes 2.09 mesh cycles per operation at 5505.000 ns

Cause
-----

The 2.09 averages three phases of the measured span (operations 150 to 350):
about 106 operations taken at one per cycle while free entries last, a gap of
56 cycles with no free entry, and a steady state of about 2.73 cycles per
operation. A monitor in a scratch copy of the RTL counted, per 40 mesh cycles
on port 0:

.. list-table::
   :header-rows: 1

   * - Phase
     - Allocations
     - Scheduler reads
     - Reads lost to an allocation
     - Scheduler waiting for FIFO room
     - Port idle
   * - ingress and scheduler both busy
     - 14 to 15
     - 14 to 16
     - 5 to 11
     - 0 to 4
     - 10 to 12
   * - scheduler alone
     - 0
     - 15 to 16
     - 0
     - 9
     - 24 to 25

Two limits add up. First, the scheduler pushes only while at most two entries
wait in the transmit FIFO, seen through the synchronized read pointer, and a
push is seen as waiting for 7 to 8 mesh cycles (write pointer register, link
synchronizer and read, mesh synchronizer, two mesh registers). That caps a
port at about three pushes in 8 cycles, one read per 2.58 cycles. Taking the
two mesh registers out in a behavioural trial gave exactly one read per two
cycles for the scheduler alone, but the figure only moved to 2.06. Second, the
allocation write always wins the payload port, and a scheduler that loses a
cycle cannot read in the next one, so allocation, read and an idle cycle
settle into about three cycles per operation while both are busy.

Fix
---

Three changes at commit 094568d removed the miss:

- The FIFO room test compares the synchronized read Gray pointer with
  registered Gray copies of the write pointer and its two predecessors, so a
  push is seen as waiting for 5 to 6 mesh cycles instead of 7 to 8. The rule of
  two waiting entries is unchanged.
- A scheduler read wins the payload port, and an allocation write that loses
  waits in a one-entry buffer, issued at most two cycles after allocation. An
  RTL assertion (``read_after_write``) checks that no read finds its own
  entry's write still waiting.
- The ack-mask clear at allocation waits for a cycle in which the collector
  takes nothing in that bank, at most two cycles. With the clear always
  winning, every allocation stalled the collector, the acknowledgment-to-pop
  delay grew from 2 to about 40 cycles, and the queues stayed full.

The first two alone gave 2.05. All three:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (b9cb75e)
     - After (094568d)
   * - ``unicast_cycles_per_op``
     - 2.09 (fail)
     - 1.75 (pass)
   * - ``ingress_cycles_per_op``
     - 1.00
     - 1.00
   * - ``broadcast_link_cycles``, and at twice the bound
     - 6.00, 11.53
     - 6.00, 11.53
   * - bench runs failing
     - 1 of 12
     - 0 of 12
   * - synthesized cells, estimated slack at 909 ps
     - 66,870, 1 ps
     - 67,581, 1 ps

Note that the figure is taken from acceptance times over a span that begins
while free entries remain, so it can lie below the two cycles per operation
that the single payload port allows in steady state. The bench does not
measure the steady state alone, which is a weakness of the figure. Gate-level
simulation, equivalence and layout timing of the changed paths were not run
in this round.
