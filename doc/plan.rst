DVM message proxy specification
===============================

The DVM message proxy (``dvmp``) forwards the distributed virtual memory
operations of one compute die to the other dies of its package and of the
second socket. TLB and cache maintenance requests arrive as CHI DVM flits on
the mesh request port. Each request is held in a tracker entry, copied to
every target of its class through two die-to-die link ports, and completed on
the mesh response port once every target has acknowledged it. A SYNC
completes only when each target of its set has also acknowledged all older
operations. Each target has its own rate limiter, and a target that no longer
answers can be flushed from the AHB-Lite configuration port.

The block is built flat in ASAP7 for a 1.0 GHz mesh clock, from about 68,000
instances (the requirements' estimate of about 50,000, corrected after the
first synthesis, see Sizing) and 14 SRAM macros. Ports, flit formats, registers, ordering and the
outcome of colliding requests are given in "DVM message proxy interface" and
are not repeated here.

Sizing
------

===============  ==========  ===============================================
Parameter        Value       Rule
===============  ==========  ===============================================
NUM_TARGETS      12          Even, 12 to 24, 16 planned. Set after the
                             first synthesis to the value whose netlist
                             comes nearest 50,000 instances (the sizing
                             record in runs/), then frozen with the
                             outline.
QUEUE_DEPTH      32          Tags held by each target queue.
SYNC_SLOTS       4           SYNCs tracked at once by the sync lane.
Tracker entries  256         Operations in flight, from acceptance to
                             freeing.
===============  ==========  ===============================================

The requirements estimate about 50,000 instances. After the first synthesis
no allowed NUM_TARGETS came near that figure: the trial netlists held 81,834,
95,970 and 123,198 instances at 12, 16 and 24 targets, and 68,294 and 80,165
at 12 and 16 once the storage rows were put behind clock gates. The cause is
the storage that the plan keeps in flops rather than in macros, about 10,000
flops at 12 targets for the tracker state, pending counts, allocation-order
and free lists and the 32-deep queue of every target, each with its write
logic. The planned size is therefore corrected to the trial synthesis at 12
targets, about 68,000 instances. The frozen netlist has 67,581, and the
netlist after the one change of commit bcc1ccc has 67,434 (synthesis
reports). Nothing was padded or cut to approach either figure.

The derivative at 16 target slots (section Derivative at 16 target slots)
is synthesized from the same sources. Its row stands beside the trial
synthesis at 16 targets and the 12-slot netlist of the same RTL (synthesis
reports, the tool's own counts with the 14 macros).

==================================  ===========  =========  =========  ===================
Netlist                             NUM_TARGETS  Instances  Registers  Cell area with
                                                                       macros (um2)
==================================  ===========  =========  =========  ===================
trial, commit e7f549b               16           80,165     20,229     17,914
dvmp, commit 8686c4b                12           67,742     17,116     16,036
dvmp16, commit 8686c4b              16           80,055     19,720     17,841
==================================  ===========  =========  =========  ===================

The figures below are derived planning figures, given at the 12 targets
that the first synthesis set.

==============  ======================================================  ==========================
Figure          Derivation                                              At 12 targets
==============  ======================================================  ==========================
Broadcast time  Each port sends one flit per target of its half, one    6 link cycles (5.5 ns)
                per link cycle, and the two ports work in parallel. A
                broadcast takes NUM_TARGETS/2 link cycles.
Round trip      A queue place is held from fanout until the             192 link cycles (175 ns)
                acknowledgment is collected. Broadcasts keep full rate  less the proxy's own
                while a place is held for at most QUEUE_DEPTH x         latency
                NUM_TARGETS/2 link cycles. Beyond that the rate falls
                in proportion to the round trip.
Unicast rate    The payload macro has one port, and each unicast needs  one per two mesh cycles
                one write and one read of it.
Ingress burst   One operation per mesh cycle while credits and free     1 mesh cycle per operation
                entries last.
Macro area      2 x 702 (payload) + 4 x 281 (masks) + 6 x 102 (FIFO)    5,950 um2
                + 2 x 1,404 (replay) um2, from the LEF outlines.
==============  ======================================================  ==========================

The time a place is held is the round trip at the pins plus the proxy's own
latency: from fanout to the flit at the pin, and from the acknowledgment at the
pin to the queue release. At 16 targets an idle proxy adds 21 to 28 link cycles
(measured in simulation of the RTL at commit 027f534). When the targets of one
broadcast acknowledge at different times, the collector needs one take for
each, one per bank a cycle, and the release then waits up to about 60 link
cycles in the same measurement. The bound on the round trip at the pins is
therefore about 46 link cycles below QUEUE_DEPTH x NUM_TARGETS/2.

The workload run of the testbench measures ``ingress_cycles_per_op`` on a
burst of 128 TLB invalidations into an idle proxy, and
``broadcast_link_cycles`` on a sustained stream of TLB invalidations with
every limiter at its most permissive setting and a round trip inside the
bound. It also prints ``target_slots`` and ``unicast_cycles_per_op``, the
sustained rate of TLB invalidations to one enabled target with a round trip of
2 link cycles, timed over requests 300 to 900 of 950 once the tracker is
full, from a requester that sends on each credit from the mesh cycle after its
pulse. The goals are at most one mesh cycle per operation, at most
``target_slots``/2 link cycles per broadcast and two mesh cycles per unicast,
each with one part in fifty for the measurement.

Clocks and modes
----------------

========  =========  =================  =====  ===============================
Clock     Period     Setup uncertainty  Edge   Source
========  =========  =================  =====  ===============================
mesh_clk  1.000 ns   30 ps              north  die PLL
link_clk  0.909 ns   30 ps              south  die-to-die adapter
fab_clk   4.000 ns   120 ps             west   fabric
scan_clk  10.000 ns  300 ps             west   die test controller, shift only
========  =========  =================  =====  ===============================

The three functional clocks are asynchronous to each other. Hold uncertainty
is 10 ps on every clock. Setup and hold are closed at the slow corner (SS,
0.63 V, 100 C) and at the fast corner, with 5% on-chip variation on cell and
net delays. Clock names in the constraints are the port names, and each mode
has its own constraint file.

=======  =========  =======  ==================================================
Mode     test_mode  scan_en  Clock on each tree
=======  =========  =======  ==================================================
func     0          0        the domain's own functional clock
shift    1          1        scan_clk
capture  1          0        two pulses of the domain's own clock if its bit of
                             test_occ_en is set, otherwise none
=======  =========  =======  ==================================================

Each tree starts at a clock controller (``dvmp_occ``) placed by its clock
pin. In func the controller passes its clock and in shift it selects
scan_clk. In capture it passes exactly two full-period pulses of its own
clock after scan_en falls, when its bit of test_occ_en is set (bit 0 mesh,
bit 1 link, bit 2 fabric), and holds its tree still otherwise. The fabric
controller is of the same design and keeps the slow domain still during a
mesh or link pattern. Switching between clocks is glitch free, meaning that
no output pulse is shorter than half a period of either clock. The switch
logic needs test_mode and scan_en to change only while scan_clk is low, and
the test controller must keep to that.

Exactly one controller is enabled per capture pattern. A path between two
domains therefore cannot launch and capture in the same pattern, and this is
the written reason for leaving the paths between mesh_clk, link_clk and
fab_clk without a hold check in capture. They keep the maximum delay of
func. Capture is closed at 1.0 and 1.1 GHz on the same trees
as func.

In shift the reset pins keep the tester's 4 ns bound and have no hold check.
In test mode a reset acts straight from its pin, every path from a reset pin
ends at the D pin of a scan flop, which takes SI while scan_en is high, and the
test controller holds the resets constant through a pattern. ``make
check-shift-resets`` checks the endpoints on the placed layout, and ``make
check-shift-resets-final`` on the final one.

Every mode holds scan_en constant, which the sign-off timing of each mode
relies on, so no mode times the scan_en tree. Its settle bounds, against the
capture launch and the next shift edge, are given in "Integration notes",
section Test, and ``make check-scan-enable-final`` holds the final layout to
them.

Clock trees and port budgets
----------------------------

Insertion delay on mesh_clk and link_clk is at most 350 ps, from the clock
port through the controller to every flop and macro clock pin, in func and in
capture. The mesh cross-point and the die-to-die adapter budget their own
ports on this figure. Skew within a domain is at most 80 ps, and the port
registers of a domain are clocked within 30 ps of that domain's mean arrival.

The trees are built after placement, one a domain, from the output of the
domain's controller. Each controller is fenced in a region of 6.48 by 2.16 um
at the pin of its clock: mesh_clk at the middle of the north edge, link_clk at
the middle of the south edge between the two FIFO groups, and fab_clk on the
west edge. The port, the controller's functional gate and its output gate
therefore take about 30 ps of the 350 ps, and the tree spends the rest.

The trees use buffers only (a BUFx24 root and BUFx12f to BUFx4f below it, all
SLVT), so that every net of an ungated branch has the polarity of the root.
They are planned with the resistance of M6 across and M5 upright, about a
third of the platform's default for clock wires, and routed on M5 to M7. The
tree builder is held to 50 ps of skew, which leaves room for the routing. Its
ICG cells (about 1,160 in the mesh domain) are balanced against the ungated
branches by the tree builder.

The SRAM clock pins are taken off the clock nets before the tree is built,
since the tree builder would otherwise give the macros a tree of their own,
balanced apart from the registers. Each pin then gets a buffer of its own
beside it, driven from the net one buffer level above the nearest ungated
leaf buffer. The SRAMs are therefore clocked about one buffer delay ahead of
the registers around them, which eases their 50 ps input hold and costs
their input paths setup time that they have (over 400 ps at SS). scan_clk
reaches only the controllers' scan flops in func and capture, and gets a
buffer where the tree builder leaves none. The clock nets use M2 to M7 only.

In shift every tree hangs off scan_clk through the scan gate of its
controller, so the trees of different domains clock one another's paths.
The link and fabric trees are shallower than the mesh tree, and their
registers would clock 50 and 90 ps ahead of the mesh registers at FF. The
clock pin of each earlier scan gate therefore gets a chain of BUFx4f cells
that brings the mean register arrival of its tree in shift within 8 ps of the
latest tree's (report ``shift_balance.txt`` of the tree stage). Functional
and capture clocks do not pass these gates.

Insertion delay and skew are reported for each domain in func and capture at
the slow and fast corners (``make clock-report`` on the tree, ``make
clock-report-final`` on the routed design). The figures are those of the tree
itself, so on-chip variation is left out. Insertion is the latest arrival of
the rising clock at a register clock pin or SRAM clock pin, from the clock
port. Skew is the spread of those arrivals over the domain. The falling-edge
flops inside each controller stand ahead of its gates and are not sinks of the
tree. The report fails where insertion on mesh_clk or link_clk passes 350 ps
or skew passes 80 ps.

Port budgets count from the mean clock arrival over the registers of the
port's domain, taken at the register nearest that mean. The
insertion delay is therefore not taken from a port budget, only a port
register's offset from the mean. The time left inside the block is the period
less the outside budget, the setup uncertainty and the 30 ps offset, before
on-chip variation.

===================  ==============  =============================
Ports                Outside budget  Left inside the block
===================  ==============  =============================
mesh inputs          400 ps          540 ps, pin to register
mesh outputs         450 ps          490 ps, register clock to pin
link inputs          500 ps          349 ps, pin to register
link outputs         450 ps          399 ps, register clock to pin
AHB-Lite, both ways  1.8 ns          2.05 ns
test ports (shift)   4 ns            about 5.7 ns
===================  ==============  =============================

Every port is registered next to its pin, and a link output keeps about
400 ps for the register's clock-to-output delay and the wire to the pin. The
minimum input delay is zero. An input path must then be longer than the
register's late offset plus the hold uncertainty and hold time, and hold
repair adds that delay.

Hold is repaired with a margin of 5 ps at the tree and global-route stages
and in each mode's own stage, and to zero in the ECO stage on the extracted
routes. On runs L to N the flow's own hold on the extracted routes and
sign-off's differed by 1.2 ps at most.

Paths between asynchronous domains carry a maximum delay of the shorter of
the two periods, without clock latency, so that the bits of one Gray count or
one held word arrive within a cycle of each other. They have no hold check.

Units and data flow
-------------------

===============  ===============  ======  =======================================
Unit             Module           Domain  Function
===============  ===============  ======  =======================================
ingress          dvmp_mesh        mesh    decodes request flits, grants credits,
                                          allocates an entry, writes the payload
                                          and the requester IDs
tracker          dvmp_mesh        mesh    entry state, free list,
                                          allocation-order list (256 deep),
                                          pending counters, done bits, retire
                                          select
fanout           dvmp_mesh        mesh    takes entries in allocation order,
                                          fixes each target set, queues the tag
target queues    dvmp_mesh        mesh    one circular queue of QUEUE_DEPTH tags
                                          per target, with enqueue, send and
                                          acknowledge positions
rate limiters    dvmp_limiter     mesh    one per target, permits or holds the
                                          target's next flit
port schedulers  dvmp_mesh        mesh    one per link port, picks queue heads
                                          and pushes FIFO entries
collector        dvmp_mesh        mesh    pops acknowledged tags, writes ack
                                          masks, lowers pending counters
sync lane        dvmp_mesh        mesh    SYNC_SLOTS slots that retire SYNCs
                                          from the acknowledgment counts
response         dvmp_mesh        mesh    sends a completion for each done entry
                                          under completion credits
registers        dvmp_regs        mesh    configuration, status, flush and
                                          diagnosis
AHB bridge       dvmp_ahb_bridge  fabric  AHB-Lite subordinate, one handshake per
                                          access into the mesh domain
link tx and rx   dvmp_link_port   link    per port, expands FIFO entries into
                                          flits, keeps the replay buffer, decodes
                                          acknowledgments, retry and status
clock and reset  dvmp_occ,        each    clock controllers, reset synchronizers
                 dvmp_reset_*             and reset handshakes
===============  ===============  ======  =======================================

Ingress waits only for credits and free entries. It takes an entry from the
free list, writes the 98 DVM bits to the payload macros and the requester IDs
to the sent mask, and appends the entry to the allocation-order list. Fanout
takes the entry at the head of that list once all older entries have been
queued. It forms the target set from the operation class and the
TARGET_ENABLE and TARGET_COMPUTE registers, sets the pending counter to the
size of the set, and writes the tag into the queue of each target of the set
in one cycle. It waits while any of those queues is full.

A SYNC's target set, pending count and queue positions are taken at that
point, after all older operations have been queued. Its set is every enabled
target and every target whose queue is not empty. Fanout queues a SYNC only
when a sync slot is free, and otherwise the SYNC and the entries behind it
wait at the head of the list. An entry with an empty set, a SYNC included,
takes no queue place and no slot, and fanout hands it to retire select.

Each mesh cycle a port scheduler picks one eligible target of its port by
round robin. A target is eligible when its queue holds an unsent tag at the
send position, its limiter permits, and it is neither busy nor being flushed.
The scheduler adds the other eligible targets of the port whose unsent tag is
the same, reads the payload once, pushes one FIFO entry for all of them,
writes their bits into the sent mask and advances their send positions. It
pushes only while at most two entries wait in the FIFO, as seen through the
synchronized read pointer. That pointer moves when link tx prefetches an
entry into its three-slot ring, so up to eight entries can be committed ahead
of the pin: two in the scheduler, three in the transmit FIFO and three in link
tx's prefetch.

A busy status reaches the scheduler at most 3 link cycles and 5 mesh cycles
after the link cycle in which its receive flit is on the pins. Link rx's pin
register, status register and crossing code take the 3 link cycles. The
synchronizer, the status register and the limiter's permit register take 4
mesh cycles, and the phase of the two clocks up to one more. After a busy
status or a FLUSH write reaches the scheduler, a target can still receive up
to eight flits, the last within eight entries' expansion.

Link tx expands each entry into one flit per target of its mask, lowest target
first, one flit per link cycle and without an idle cycle between entries. A
flit's seq is the target's next number, which then advances by one, and
therefore equals the operation's queue position mod 64. Each flit sent for
the first time is written into the replay buffer at its lseq. Link rx applies
the rules of "DVM message proxy interface", section Target acknowledgments, to
its expected numbers. Each target's crossing count moves one step per link
cycle toward the expected number and is passed Gray coded to the mesh domain.
The count cannot run more than QUEUE_DEPTH ahead of the collector, which keeps
the crossing from overflowing.

Because the mesh clock is slower than the link clock, a synchronized count
can move by two between mesh samples. Each user in the mesh domain takes the
difference from its last sample rather than assuming a step of one.

Collector
~~~~~~~~~

The collector serves the even and odd banks separately and takes one entry
per bank per cycle. Its candidates are prepared a cycle earlier from
registered queue heads. For the chosen entry it gathers the targets whose
queue head holds that tag and whose count shows a waiting acknowledgment,
writes their bits into the ack mask with one masked write, pops those queues
and lowers the pending counter by their number. An entry other than a SYNC
retires when its counter reaches zero.

Sync lane
~~~~~~~~~

SYNCs retire without waiting for the pops. A sync slot holds the SYNC's entry
number, its queue position in each target of its set, a mark bit per target
and a counter of unmarked targets. The lane takes two mesh cycles after a
synchronized count changes:

1. Each slot marks the targets whose count has passed the SYNC's position,
   that is (count - position) mod 64 lies between 1 and 32, and lowers its
   counter by the number of targets newly marked. A mark stays set until the
   slot is freed.
2. A counter at zero is detected, retire select sets the SYNC's done bit, and
   the slot is free for fanout in the next cycle.

Targets acknowledge in queue order, and a count that has passed the SYNC's
position means that the target has acknowledged all older operations. Retire
select sets the done bits of all retirements of a cycle at once, from the
sync lane, the collector and fanout. A retirement does not wait behind
another retirement or behind response credits.

Entry life
~~~~~~~~~~

An entry is allocated by ingress, retired by the collector, the sync lane or
fanout, and completed by the response unit, which reads the requester IDs
from the sent mask. The entry returns to the free list only when its
completion has been sent and every queue that held it has released it
(pending counter at zero). An entry is not reused while its completion is
waiting or a queue still holds its tag, and each completion carries the IDs
of its own request.

Flush
~~~~~

A write of 1 to a target's FLUSH bit stops scheduling that target and takes
the queue's enqueue position as the flush position P. The send position moves
to P, and the scheduler pushes a flush marker (kind 2, one-hot mask, P in the
low six DVM bits) into the port's FIFO, in order behind the flits already
pushed. When link tx reaches the marker it sets the target's next number to P
and link rx sets the expected number to P. A marker that would move the
expected number back is ignored. Late or repeated acknowledgments of the
flushed operations then fall behind the window and are dropped. The count
moves to P, the collector releases the flushed entries, and the flush
completes when the count seen in the mesh domain equals P. The target is
scheduled again from then on. No flit is sent for a marker, and a link reset
during a flush sends the marker again.

Rate limiters
~~~~~~~~~~~~~

The limiters follow the trigger throttling of "The Central Trigger Control
System of the CMS Experiment at CERN", section 3.3, Trigger Throttle logic.
Their rules and registers are in "DVM message proxy interface", section Rate
limiters. Each limiter times its gap and window rules from the sent events
that link tx returns through the crossing (the count of first sends), not
from the scheduler's pushes. Flits between the scheduler and the pin, counted
as pushed minus sent mod 64, are counted inside every active gap and window.
The limiter keeps the ages of the last eight sends as saturating 10-bit
counts, which covers each rule because N is at most 8. Its permit output
comes from registers only. A link reset clears the in-flight count, because
the flits between the scheduler and the pin are discarded and sent again.

Crossings
~~~~~~~~~

==============  ========  ===================================================
Crossing        From, to  Carried by
==============  ========  ===================================================
transmit FIFO   mesh,     three 32x46 two-clock macros per port, with 6-bit
                link      Gray write and read pointers in flops, each through
                          a two-flop synchronizer
ack counts      link,     one 6-bit Gray count per target, at most one step
                mesh      per link cycle
sent counts     link,     one 6-bit Gray count per target, one step per first
                mesh      send
target status   link,     a 2-bit code that link rx steps one state per link
                mesh      cycle along ready (00), warning (01) and busy (11),
                          so that each value seen in the mesh domain is one
                          the target passed through
events          link,     a toggle for each ACK_AHEAD and LINK_ERROR event,
                mesh      synchronized and edge detected
registers       fabric,   four-phase request and acknowledge, with address
                mesh      and data held stable while the request is high
interrupt       mesh,     level through a two-flop synchronizer
                fabric
reset flags     both      a flag and its acknowledgment, each through a
                ways      two-flop synchronizer
==============  ========  ===================================================

Memories
--------

Each macro stands behind a wrapper module. The macro views are abstract
(fakeram and fakeregfile, with Liberty at a single typical corner), and every
timing figure through a macro is an estimate. The constraints derate macro
delays by 10% instead of 5% for that reason.

=============  ==================  =====  ============  ===========  =============
Memory         Macro               Count  Size (um)     Clocks       Address
=============  ==================  =====  ============  ===========  =============
payload        fakeram_256x64      2      16.72 x 42.0  mesh         entry
sent mask      fakeregfile_128x64  2      8.36 x 33.6   mesh         bank entry[0],
                                                                     row entry[7:1]
ack mask       fakeregfile_128x64  2      8.36 x 33.6   mesh         as sent mask
transmit FIFO  fakeregfile_32x46   6      6.08 x 16.8   write mesh,  FIFO pointer
                                                        read link
replay         fakeram_256x128     2      16.72 x 84.0  link         lseq
=============  ==================  =====  ============  ===========  =============

=============  ================================================================
Memory         Word layout
=============  ================================================================
payload        DVM bits 63:0 in the low macro. DVM bits 97:64 in bits 33:0 of
               the high macro, whose bits 63:34 are unused.
sent mask      Bits NUM_TARGETS-1:0 sent bits, 51:40 txn_id, 62:52 src_id, 63
               zero.
ack mask       Bits NUM_TARGETS-1:0 acknowledge bits, the rest zero.
transmit FIFO  112 of 138 bits used. Bits 97:0 DVM bits, 109:98 port-local
               target mask (bits from H up zero), 111:110 kind (0 operation,
               1 SYNC, 2 flush marker).
replay         The 128-bit transmit flit as first sent.
=============  ================================================================

The access rules are:

- The payload macros take one access per cycle, at the same address in both.
  A scheduler read wins the cycle, and an allocation write that loses waits in
  a one-entry buffer. The waiting write goes first when a new allocation
  arrives or when it has already waited one cycle, so every write is issued
  at most two cycles after its allocation. The earliest scheduler read of an
  entry comes five cycles after its allocation (allocation-order list, fanout,
  enqueue, pick), so no read finds its own entry's write still waiting. The
  schedulers alternate when both wait.
- The sent mask's write port takes the full-word write at allocation, which
  clears the sent bits and stores the IDs, and the schedulers' masked writes.
  The allocation word moves with the payload write, so the two do not meet in
  one cycle because each needs the payload macro in that cycle. The read port serves the response unit's ID reads first and the
  diagnosis registers after.
- The ack mask's write port takes the full-word clear at allocation and the
  collector's masked writes. The clear is written in any cycle in which the
  bank takes nothing. Against a take, the collector write goes first and the
  clear waits in a register, until it has waited a cycle or another clear of
  the bank arrives, and then the take waits instead. A clear is thus written
  at most two cycles after allocation, long before the entry can be
  acknowledged, and a cycle without a take never holds the collector. A clear that always
  won stalled the collector on every allocation, which held the queues full
  and cut the unicast rate (runs/unicast.rst). The read port serves diagnosis
  only.
- The FIFO macros are written in the mesh domain and read in the link domain.
  The push rule keeps at most three entries in use, and 32 rows is simply the
  smallest two-clock macro in the kit.
- The replay buffer is written by each first send and read only during a
  replay, when new flits are stopped.
- The FIFO entry width is checked against 3 x 46 bits at elaboration.

Reset of one domain
-------------------

What survives a reset of each domain alone is given in "DVM message proxy
interface", section Reset of one domain. Each reset is asserted
asynchronously at its port and released through a synchronizer in its own
domain. Flops take a synchronous reset from that synchronizer, because no
ASAP7 scan flop has an asynchronous reset. A domain's clock must therefore
run for its reset to take effect.

Every crossing has a reset handshake. The link and fabric domains each
partner the mesh domain. A domain entering reset raises its flag once the
acknowledgments of any earlier reset have fallen. Each partner synchronizes
the flag, clears its own side of the crossing, ignores the crossing's
synchronized inputs and raises its acknowledgment. The resetting domain
leaves reset when its reset request has gone and all acknowledgments are
high, and its flag falls in the same cycle. A partner takes up its side of
the crossing again when it sees the flag fall. The partner logic has no reset
of its own, so a partner that is itself in reset still answers, provided its
clock runs. No port accepts a transfer while its domain is in reset or its
handshake is open.

Protocol models
---------------

The ordering, acknowledgment, flush and reset rules are model-checked at the
message level, and the tracker, fanout, queue, sync lane and collector
pipeline cycle by cycle, before their RTL is written. Both models are run by
``make model``. Neither has run yet. What they find, and what they leave out,
will be entered here.

Test
----

Every flop is a scan flop except the flops inside the three clock
controllers, which the scan chain description lists. There are 16 chains and
none mixes domains. Chains 0 to 11 hold mesh flops, 12 to 14 link flops and
15 fabric flops, and the chains of a domain are balanced by flop count. The
chains are stitched in placement order after a first global placement. No
chain ends on the first stage of a synchronizer. Each clock gate outside the
controllers is an ICG cell with its test enable on scan_en. The macros are
not tested by scan.

Floorplan
---------

The outline is 1.4:1, wider than tall, and sized once for 54% utilization
from the frozen netlist. The core holds the standard cells and the SRAMs at
54%, and the die adds a margin of 2.16 um on every side, a step that the rows
(0.27 um) and the M4 pin tracks (0.048 um) share. The core is 3,801 sites
wide and 543 rows tall, and both it and the die are fixed figures of the
floorplan stage from the RTL freeze on, because chip integration plans the die
around them. The floorplan check holds the layout to them and reports the
utilization that the current netlist gives in that core.

=======================  ==================  ===============================
Item                     Planning figure     Frozen netlist (commit 094568d)
=======================  ==================  ===============================
macros                   5,950 um2           5,949.9 um2
standard cells           about 9,500 um2     10,295.1 um2
core at 54% utilization  about 28,600 um2    30,092 um2
core at 1.4:1            about 200 x 143 um  205.254 x 146.610 um
die                                          209.574 x 150.930 um
die area                                     31,631 um2
=======================  ==================  ===============================

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 094568d, and the core and die above were
derived once from the synthesized cell area of that netlist. The floorplan
stage takes them as fixed figures. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the reason is given in
its commit. One change followed, at commit bcc1ccc: the replay buffer had
dropped the kind bit of a SYNC, which the link port unit testbench found
("Replayed SYNC sent as an operation"). It adds one stored bit and its read
path, and the core and die stay as they are. Layouts from run R on are of
that RTL.

A second change, at commit 8686c4b, serves the derivative at 16 target
slots. Its trial placement missed the mesh period by 22.8 ps on a path of 18
cells (placement record, run C): a limiter's permit makes its target
eligible, the port's push choice and the payload grant across both ports
follow, and the push then entered the carry chain of the in-flight count of
every limiter of the port. Each limiter now forms the count for both outcomes
ahead of the push, which only selects one, so the function is unchanged and no
limiter decides on an older count. The 12-slot netlist moves by it (67,742
instances in place of 67,434), so release 1.0 stays the layout of commit
533b611, and the 12-slot block is signed off again before a layout of this
RTL is released.

Three more changes, at commits f0583c0, bc59466 and 81a5b2d, follow from
failing testbench runs and change both designs. A target whose queue was
empty could join another target's entry, because the scheduler compared the
tag left in that slot from the previous lap, so it received that operation in
place of its own (``test=empty_sets``). The scheduler now registers with each
send tag whether the queue held it unsent. A mesh reset that overlapped a link
reset set the epoch to 0 instead of toggling it, so an old acknowledgment
could complete a new operation (``test=reset_mesh``). The epoch of each link
port now has no reset and toggles at every mesh reset. A retry accepted during a replay let
the old replay's ready flit take the one credit held, so the new replay
started 8 link cycles after the request (``test=retry``). That flit is now
dropped in the cycle that accepts the retry, and the restart read takes the
credit. The changes add a few flops, and the core and die of both designs
stay as they are.

One more change, at commit f0f0d16, follows from the workload run with a
requester that sends on each credit from the cycle after its pulse, which
measured 2.08 mesh cycles per unicast. The collector pops a single target's
queue at most every second cycle, and the ack-mask clear of an allocation
stalled its bank's take register even in a cycle with nothing to take, so
the queue's next pop came a cycle late. The clear now stalls the take only
in a cycle in which the bank takes. The change adds no flop, and the core and
die stay as they are.

The link logic needs only about 900 um2. It is placed in a band about 40 um
tall along the south edge, and mesh logic takes the rest of the core.

- North: ingress and response under their pins, the mesh clock controller at
  the middle of the edge, and the payload macros on either side of the
  ingress, 36 um from the middle.
- Middle: tracker and fanout in the centre, target queues and limiters west
  and east of them, the four mask macros beside the collector with their pins
  facing it.
- South band: link port 0 in the west half and port 1 in the east half, each
  with its three FIFO macros on the band's north side, the first of them 20
  um from the middle of the core. The replay buffers
  stand at the south ends of the west and east edges with their pins facing
  the port logic. The link clock controller is at the middle of the edge.
- West: AHB-Lite and test pins above the replay buffer, fabric logic and its
  clock controller beside them.

Each reset pin lies on the edge of its clock's pin, where the pin placer puts
it by wire length. The signal pins of each macro lie
on its west edge in the LEF view, and a macro whose logic lies to its west is
mirrored. The pins face the cells that drive the macro. The cells of each
SRAM wrapper are held in a strip in front of its pins, beyond the 2 um halo,
because writers that lie on both sides of a macro otherwise drew its write
registers behind it. The payload macros face the backs of the upper masks,
and the 7.6 um between them holds both halos and that strip. The transmit FIFOs
therefore face the schedulers in the middle that write them, while the link
logic that reads them lies farther out in each half of the band, and their
read data runs back past the macro. A macro that faces west stands 32 nm east of the 0.432 um placement
grid, so that its pin column lies between two M5 tracks, as that of a mirrored
one does. The two mask macros of each side stand 12 um apart, which leaves
M2 and M4 a channel for the routes between the collector and the logic beyond
the masks. The replay buffers are 84 um tall and reach above the band. The
link pins (392 with the link clock and reset) may lie anywhere on the south
edge. The 196 mesh request and response pins lie on the north edge between
the payload macros, over the ingress. The pin placer orders each group by
wire length. The west edge
holds 131 pins over the 59 um above the replay buffer. The integration notes
give the places.

Signals are routed on M2 to M7, and M1 holds only the cells' own pins and
the landings of the vias onto them. Up to run T the router could also use M1,
and it then joined two M2 pieces of a net by a short M1 stub across a pin's
narrow M1 finger, over the cell's V0, which breaks rule V0.M1.AUX.3 (one
marker in runs F, L and M, two in run T). Run U, routed from M2 up, has none
in three draws of the deck's windows. The supply grid may also use M8 and M9.

Power and cells
---------------

Static IR drop is at most 3% of the supply on each rail. The block is flat,
and the whole limit belongs to its own grid. Each SRAM macro is taken as
3 mW, 42 mW for the 14. That is an estimate, and every IR figure that rests
on it is an estimate too. Standard-cell power comes from the activity of the
workload run. SLVT cells make up at most 32% of instances.

=====  =========  ==========  ==========  =====================================
Layer  Direction  Width (um)  Pitch (um)  Use
=====  =========  ==========  ==========  =====================================
M1     upright    0.018       row         rails at every row edge
M2     across     0.018       row         rails at every row edge
M5     upright    0.12        5.4         straps
M5     upright    0.12        1.08        straps over each SRAM, into its M4 rails
M6     across     0.288       5.4         straps
M6     across     0.288       1.08        straps over each transmit FIFO
M7     upright    0.544       10.8        straps
M7     upright    0.544       2.16        straps over each transmit FIFO
M8     across     1.7         5.4         straps
M9     upright    1.7         5.4         straps, and the block's supply pins
=====  =========  ==========  ==========  =====================================

Signals use neither M8 nor M9, so their straps are as wide and as close as
the kit's spacing allows. A transmit FIFO draws its 3 mW on 6 by 17 um, which
is ten times the current density of the logic around it, so it has straps of
its own on M6 and M7 that take the current straight up to M8.

The vias between M6 and M7 stand at a cut pitch of 0.078 um and those between
M8 and M9 at 0.114 um, because the default arrays break the kit's cut
spacing. The package is taken to feed each rail through bumps on a 50 um
grid, with VDD columns at 25, 75, 125 and 175 um, VSS columns 25 um to their
right, and bump rows at 25, 75 and 125 um. Each bump is a 16 um pad over the
M9 straps of its rail, and feeds each strap under it at five points 3 um
apart along the pad. The requirements give no bump map, so this is an
assumption, and the drop is computed with these bumps as its only sources.

Hand-off views
--------------

The block is handed to chip integration as the files below. ``make views``
writes them into ``build/DESIGN/flow/views`` from the routed database of the ECO
stage (``final/dvmp.odb``, with its DEF and netlist) and from the merged GDS.
Every file written by the layout tool has a session of its own, and a session
that fails or leaves an empty file leaves no view behind.

==========================  ===================================  ==============================================
File                        Content                              Made by
==========================  ===================================  ==============================================
``dvmp.gds``                layout with cells and SRAMs merged   copy of the GDS of ``make gds``
``dvmp.lef``                outline, pins and blockages          ``write_abstract_lef -bloat_occupied_layers``
``dvmp.v``                  flat routed netlist                  copy of the netlist of the ECO stage
``dvmp.spef``               parasitics of every net              ``extract_parasitics`` with the kit's RC rules
``dvmp_MODE.sdc``           constraints of func, shift, capture  ``write_sdc`` after the mode's SDC is read
``dvmp_MODE_CORNER.lib``    timing model at SS, FF or TT         ``write_timing_model``, one corner loaded
``dvmp.scan``               scan chains                          ``views/scan_chains.tcl`` on the routed DEF
==========================  ===================================  ==============================================

The release's text views (the LEF, the scan chains, each mode's SDC and each
mode's model at SS and FF) are committed in ``handoff/DESIGN/``. ``make handoff``
writes them from the built views with a first line that names ``make
views``, the run that built the layout and the commit of its layout scripts,
and sign-off holds the committed files equal to them. ``make check-views``
compares each model at SS and FF, port by port, with flat timing of the
routed block, and fails on a difference of more than 5 ps that has no
written reason.

The abstract blocks every layer from M1 to M9 over the whole outline. The
cells fill M1, the signal wiring M2 to M7 and the supply grid M8 and M9, so a top has
no room to route over the block. The signal pins lie on M4 and M5 at the
edges, and VDD and VSS are the M9 straps, where the package feeds the block.

The kit has one set of extraction rules and no variant for a corner, so one
SPEF serves every corner. Extraction stops on a database with open nets, so
the SPEF, and every view read against it, needs the routed database.

Each constraint file is written from the mode's own SDC after the SPEF has
been read, with the slow and fast corners loaded, and every sourced file is
resolved in it. A port budget counts from a register clock pin that the file
names, the one nearest the clock's mean arrival, so the file is meant for flat
timing of the block. The library name is taken off the driving cells, so that
each corner finds its own BUFx4. Times are in ps and capacitance in fF.

A timing model holds one cell, ``dvmp``, in a library named after its mode and
corner (``dvmp_func_SS``). It gives the setup and hold checks of each input,
the clock-to-output delay of each output, and the insertion delay, minimum
period and pulse width of each clock port. Each model is written in a session
that reads only the libraries of its corner, because with a second corner
loaded a fast model took the slow corner's delays. The session reads the
hand-off SDC of its mode, so a model agrees with the constraints that go with
it, and an SDC that cannot be read stops the views. The clock ports' driving
cell is left off while the SDC is read, because a model writer can count it
into every arc.

The models leave out the following:

- Paths between registers inside the block, SRAM paths and crossings
  included. Sign-off closes them in the block itself.
- Other modes. Each model holds test_mode and scan_en at the values of its
  mode, so these ports have no arcs, nor have the inputs that no register
  reads (the reserved bits) and test_occ_en outside capture. The
  controllers' mode changes and their two capture pulses are behaviour, not
  timing, and no model describes them.
- Path exceptions that name ``-to`` or ``-through``. These are the bounds
  between clock domains. Every port relates to exactly one clock in each
  model, so no port arc crosses a domain and none of these exceptions would
  apply to it.

The setup and hold checks of a model carry the block's on-chip variation
(5%, and 10% on the SRAMs), because the mode's derates are set when it is
written. Its clock-to-output and insertion delays carry none, so the top's
own derate covers them. The SRAMs have one typical view for every corner, so
the figures of a model that rest on an SRAM are estimates. The TT corner is
timed by sign-off in every mode but is not a signed-off corner of the
requirements, and its models are estimates too.

``make views`` has run on a copy of the placed database, with a stand-in GDS
and a SPEF extracted with its open nets allowed, and on a copy of a routed
database and its GDS. Only views made from the routed database of the run
that is handed off are for hand-off.

Figures to be measured
----------------------

Each figure names the run that measured it. The runs are recorded in runs/,
and an estimate rests on the typical-only SRAM views or on assumed activity.

============================  =============  =====================  ================================================
Figure                        Limit          Planning figure        Measured
============================  =============  =====================  ================================================
instances                     about 68,000   about 50,000           67,420 synthesized (sign-off count), 79,197 routed (run U)
core outline                  1.4:1 at 54%   about 200 x 143 um     205.254 x 146.610 um, fixed (run U)
insertion delay, fast clocks  350 ps                                mesh 228.1 ps, link 153.5 ps (run U, SS)
skew within a domain          80 ps                                 mesh 43.1, link 22.9, fabric 3.4 ps (run U, SS)
port register offset          30 ps                                 within 8.7, 7.0 and 1.4 ps at SS, sign-off clocks check (run U)
``ingress_cycles_per_op``     1.0            1.0                    1.00 (bench, run U)
``broadcast_link_cycles``     NUM_TARGETS/2  6                      6.00 (bench, run U)
sustained unicast rate                       one per 2 mesh cycles  2.00 mesh cycles, tracker full (bench, run AD)
static IR drop                3% per rail                           1.48% VDD, 1.38% VSS, estimate (run U)
SLVT share                    32%                                   5.1% of routed instances (run U)
============================  =============  =====================  ================================================

Derivative at 16 target slots
-----------------------------

The derivative ``dvmp16`` serves packages whose broadcasts reach up to 16
remote targets. It is built from the same sources with the define
``NUM_TARGETS=16`` (``designs/dvmp16.json``), for synthesis, the RTL checks
and the testbench alike, and without the define the top builds at 12. The top
module and cell are ``dvmp`` in both. Clocks, modes, controllers, port names
and budgets, resets, the scan rules and the 14 macros are those of ``dvmp``.
A broadcast takes 8 link cycles across both ports. Full rate holds while a
target's round trip at the pins stays within 32 queue places of 8 link cycles
less the proxy's own time. The planning figure for that bound was about 210
link cycles, and the testbench measures 194 link cycles (176 ns), as "DVM
message proxy interface", section Throughput, gives with the rates.

Each design builds in a folder of its own (``make DESIGN=dvmp16``, under
``build/dvmp16/``). Files that follow one layout are kept apart: the bump
feed points (``signoff/dvmp16.bumps.toml``), the sign-off configuration with
its unread inputs (``ahb_hwdata`` bits 15:12 are read at 16 slots, where the
target masks fill bits 15:0), the pending rows under the key ``dvmp16``, the
recorded figures and the hand-off views (``handoff/dvmp16/``). The two
hand-offs are alternatives for one die and never share a library.

The floorplan is that of ``dvmp``: payload and ingress north, the masks
beside the collector, and the link band south with the transmit FIFOs and the
replay buffers. The SRAM places are computed from the core edges and middle
and the masters' sizes, so the same script serves both cores, and the placer
spreads the larger queue and limiter sets from the data flow. Scan keeps 16
chains on ``scan_in[15:0]``, domains apart, balanced by flop count (12 mesh
chains of 1,420 or 1,421 flops, 3 link chains of 851 or 852, one fabric chain
of 96).

The RTL of ``dvmp16`` was frozen at commit 8686c4b, the sources of ``dvmp``
with the limiter change of that commit (section RTL freeze). Its core and die
were derived once from the synthesized cell area of that netlist, as for
``dvmp``, and the floorplan stage and its check take them as fixed figures.

=======================  ==================  ===============================
Item                     Planning figure     Frozen netlist (commit 8686c4b)
=======================  ==================  ===============================
macros                   5,950 um2           5,949.9 um2
standard cells                               12,117.6 um2
core at 54% utilization  about 33,100 um2    33,509 um2
core at 1.4:1            about 215 x 154 um  216.594 x 154.710 um
die                                          220.914 x 159.030 um
die area                 about 34,800 um2    35,132 um2
=======================  ==================  ===============================

The core is 4,011 sites wide and 573 rows tall. The round-trip bound that the
RTL reaches at the pins (194 link cycles at 16 slots) is below the planning
figure of about 210 link cycles, because the entries of a stream fall into
one collector bank. That is a rate figure and leaves the netlist and outline
as they are. A change to the bank choice after the freeze would need its
reason in its commit, as any RTL change after a freeze does.

=====================================  ================  ====================
Placed timing at SS (run W)            Slack             Limit at this stage
=====================================  ================  ====================
mesh_clk, worst endpoint               -22.1 ps          within 5% (-50 ps)
link_clk, worst endpoint               +51.5 ps          within 5% (-45 ps)
worst path into a limiter count        +28.0 ps
worst path into a limiter permit       +29.0 ps
=====================================  ================  ====================

The placed timing includes the scan flops, the clock gates, 5% on-chip
variation and the setup uncertainty, with ideal clocks. The worst mesh path
at placement is the collector's round-robin pick over the 16 targets (from a
queue's acknowledgment position to ``u_collector.g_bank[0].priority_q``),
which the tree-stage repair closes (+44.7 ps in func after the trees).
