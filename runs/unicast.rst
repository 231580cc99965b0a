Sustained unicast rate
======================

The plan gives one unicast per two mesh cycles, bound by the single-port
payload memory (one allocation write and one scheduler read per operation).
The workload run of the testbench measures ``unicast_cycles_per_op`` and fails
above 2.04. At commit 7a5192d (RTL at b9cb75e, 12 targets) it prints 2.09 and
fails:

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

Fix needed
----------

Both limits must go: a shorter FIFO room feedback that keeps the rule of two
waiting entries (for example registered Gray copies of the write pointer and
its two predecessors compared with the synchronized read pointer), and either
a one-entry write buffer in front of the payload memory or scheduler reads in
consecutive cycles. Each changes a crossing or the payload arbitration of the
plan, so neither was made in this round. The miss stays listed in
signoff/pending with its figure.
