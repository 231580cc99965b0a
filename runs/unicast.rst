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

Steady state
------------

The figure above was taken from acceptance times over requests 150 to 350 of
400, a span that begins while free tracker entries still take one request a
cycle, so 1.75 averaged part of the initial burst. From commit b58e067 the
workload run times ``unicast_cycles_per_op`` in steady state: TLB
invalidations to target 5 alone, a round trip of 2 link cycles at the pins,
transmit and completion credits granted as fast as allowed, and the requester
sending as fast as request credits allow (then on a credit in the cycle of its
pulse). The tracker is full from request
246, and the run fails unless it has filled 16 requests before the span of
requests 300 to 900 of 950 begins. The limit stays two mesh cycles per
operation with one part in fifty.

.. list-table::
   :header-rows: 1

   * - Measurement
     - 12 slots
     - 16 slots
   * - requests 150 to 350 of 400 (old span)
     - 1.75
     - 1.75
   * - requests 300 to 900 of 950, tracker full (workload run, commit 81a5b2d)
     - 2.01
     - 2.01
   * - requests 450 to 1,350 of 1,400 (the same stream, longer, outside the bench)
     - 2.012
     - 2.013

In steady state every request waits for an entry to be freed, so the rate is
set by the pops of the one target's queue.

Requester timing
----------------

The requester of the testbench counted a ``mesh_req_lcrdv`` pulse at the
falling edge and drove a flit on it in the same mesh cycle. A requester with a
registered credit counter sends from the cycle after the pulse, and the
interface now says that a credit is used from then. With only the testbench
changed that way (commit 554566f), the workload run failed at 12 and 16 slots:

::

    BENCH FAIL workload: unicast takes 2.08 mesh cycles per operation at 8401.000 ns

The collector takes one head of a target at most every second cycle, because
a head that equals the entry in the take register is left out and the next
head is read one cycle after the pop. The ack-mask clear of an allocation
waits in a register while its bank takes, and in the next cycle the clear
stalled the take register whether or not the bank had a take. With the later
requester about one allocation in eight arrived while its bank was taking, so
a stall fell in the cycle in which the register should load the queue's next
head, and the pop that followed came a cycle late. The two-cycle cadence never
makes up such a cycle. With the same-cycle requester the allocations fell
between the takes and hardly any stall occurred.

Commit f0f0d16 stalls the take only when the bank has a take in that cycle (a
head equal to the entry in the take register). A waiting clear is otherwise
written at once and the take register loads as usual, so a clear is still
written at most two cycles after its allocation.

.. list-table::
   :header-rows: 1

   * - Measurement (12 and 16 slots alike)
     - Before (81a5b2d)
     - After (f0f0d16)
   * - workload run, requester sending from the cycle after each credit
     - 2.08 (fail)
     - 2.00
   * - the same, requests 450 to 1,350 of 1,400 (outside the bench)
     - 2.08 (12 slots)
     - 2.00
   * - workload run, requester sending in the cycle of the pulse
     - 2.01
     - 2.00 (12 slots, outside the bench)
   * - other bench runs failing
     - 0 of 11
     - 0 of 11

The figure is now two mesh cycles per operation, within its tolerance of one
part in fifty. The collector still pops a single target at most every second
cycle, so the rate cannot fall below two cycles, and the tolerance is its
only margin.
