DVM message proxy interface
===========================

The proxy (``dvmp``) is seen through six interfaces: the mesh request and
response ports, two die-to-die link ports, the AHB-Lite configuration port and
the test port. This document gives every port, flit field and register, and
the outcome wherever two requests can meet on one entry, address or resource.
Sizes are given for the planned NUM_TARGETS of 16. Fields that depend on it are
written with T = NUM_TARGETS and H = T/2.

Ports
-----

Every input is captured in a register next to its pin and every output is
driven from one. A port never accepts a transfer while the logic behind it is
in reset. A reset port is sampled by a two-stage synchronizer, so a domain's
outputs go quiet (no flit valid, no credit grant) from the third rising edge of
its clock after the reset port falls, and stay quiet until the domain's reset
handshake has completed.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - mesh_clk
     - in
     - 1
     - 
     - mesh clock, 1.0 GHz
   * - link_clk
     - in
     - 1
     - 
     - link clock, 1.1 GHz, asynchronous to mesh_clk
   * - fab_clk
     - in
     - 1
     - 
     - fabric clock, 250 MHz, asynchronous to both
   * - scan_clk
     - in
     - 1
     - 
     - shift clock, 100 MHz, used in scan shift only
   * - mesh_rst_n, link_rst_n, fab_rst_n
     - in
     - 1 each
     - 
     - domain resets, active low, asynchronous
   * - mesh_req_flitv
     - in
     - 1
     - mesh_clk
     - request flit valid
   * - mesh_req_flit
     - in
     - 128
     - mesh_clk
     - request flit
   * - mesh_req_lcrdv
     - out
     - 1
     - mesh_clk
     - request credit grant, one credit a cycle
   * - mesh_rsp_flitv
     - out
     - 1
     - mesh_clk
     - completion flit valid
   * - mesh_rsp_flit
     - out
     - 64
     - mesh_clk
     - completion flit
   * - mesh_rsp_lcrdv
     - in
     - 1
     - mesh_clk
     - completion credit grant
   * - link0_tx_flitv, link1_tx_flitv
     - out
     - 1
     - link_clk
     - transmit flit valid
   * - link0_tx_flit, link1_tx_flit
     - out
     - 128
     - link_clk
     - transmit flit
   * - link0_tx_lcrdv, link1_tx_lcrdv
     - in
     - 1
     - link_clk
     - transmit credit grant
   * - link0_rx_flitv, link1_rx_flitv
     - in
     - 1
     - link_clk
     - receive flit valid, never back-pressured
   * - link0_rx_flit, link1_rx_flit
     - in
     - 64
     - link_clk
     - receive flit
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     - 
     - fab_clk
     - AHB-Lite subordinate inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     - 
     - fab_clk
     - AHB-Lite subordinate outputs
   * - ahb_irq
     - out
     - 1
     - fab_clk
     - interrupt, active high, level
   * - test_mode, scan_en, test_occ_en[2:0]
     - in
     - 
     - static or scan_clk
     - test controls
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 16
     - scan_clk
     - scan chains

Credits
-------

All four flit channels are credited, one credit for one flit. A credit is
granted by a one-cycle pulse of the channel's ``lcrdv``, and the sender can
use it from the cycle after the pulse.

The proxy grants request credits. It keeps at most 15 request credits
outstanding, and never more than the number of free tracker entries that are
not already promised to an outstanding credit, so every flit sent on a credit
is accepted. With at least 16 tracker entries free, the proxy grants until 15
credits are outstanding. After mesh reset the proxy holds no credits of the
requester and grants the first ones from the second mesh cycle after its reset
handshake completes. A request flit that arrives without a credit is dropped
and sets ``IRQ_STATUS.REQ_OVERRUN``.

The proxy receives completion credits and transmit credits. It counts them up
to 15. A grant beyond 15 is ignored and sets ``IRQ_STATUS.CREDIT_OVERRUN``. A
domain reset clears the counter of the credits that the proxy holds in that
domain, so the partner must grant again after the reset. After a link reset,
transmit credits and receive flits are taken from the fourth link cycle after
link_rst_n rises, the first being the cycle that ends at the first rising edge
of link_clk with link_rst_n high. This holds when link_rst_n was low for at
least 7 link cycles and, before it fell, high for at least 5. A transmit
credit granted earlier is lost.

Request flit
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - operation class, below
   * - 6:4
     - 
     - reserved, ignored
   * - 18:7
     - txn_id
     - requester transaction ID, returned in the completion
   * - 29:19
     - src_id
     - requester source ID, returned in the completion
   * - 127:30
     - dvm
     - the 98 DVM bits, forwarded unchanged to every target

.. list-table::
   :header-rows: 1

   * - Opcode
     - Class
     - Target set
   * - 0x1
     - TLBI, TLB invalidation
     - every enabled target
   * - 0x2
     - BPI, branch predictor invalidation
     - every enabled compute-die target
   * - 0x3
     - PICI, physical instruction-cache invalidation
     - every enabled compute-die target
   * - 0x4
     - VICI, virtual instruction-cache invalidation
     - every enabled compute-die target
   * - 0x5
     - SYNC
     - every enabled target, and every target whose queue is not empty
   * - other
     - unsupported
     - none; completed with ``error`` set, and ``IRQ_STATUS.BAD_OPCODE`` set

A target is enabled when its bit of ``TARGET_ENABLE`` is set and a compute-die
target when its bit of ``TARGET_COMPUTE`` is set. The target set of an
operation is taken when fanout queues it, after every older operation (see
Ordering), and not at arrival.

Completion flit
---------------

One completion is sent for every accepted request, once every target of its
set has acknowledged it (for a SYNC: acknowledged it and every older
operation). Completions may leave in any order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - txn_id
     - the request's txn_id
   * - 22:12
     - src_id
     - the request's src_id
   * - 23
     - error
     - 1 for an unsupported opcode
   * - 31:24
     - entry
     - tracker entry that held the operation (diagnosis)
   * - 63:32
     - 
     - zero

Targets and link ports
----------------------

Targets are numbered 0 to T-1. Targets 0 to H-1 are served by link port 0 and
targets H to T-1 by link port 1. The port-local index of target t is t mod H.

Transmit flit
-------------

Each link port sends one flit per target of an operation, one flit per link
cycle while it holds a transmit credit, and the same 128-bit layout for a
replayed flit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 operation, 1 SYNC, 2 and 3 never sent
   * - 6:2
     - target
     - target number (0 to T-1)
   * - 12:7
     - seq
     - target sequence number: the operation's position in that target's queue, mod 64
   * - 13
     - epoch
     - the current epoch of this link port. Each port keeps its own, and its value after power-up is not defined, so the two ports' epochs may differ. The far end only echoes it
   * - 21:14
     - lseq
     - link sequence number of this flit, also its replay buffer address
   * - 29:22
     - 
     - zero
   * - 127:30
     - dvm
     - the operation's 98 DVM bits

Receive flit
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ack0_valid
     - first target acknowledgment present
   * - 5:1
     - ack0_target
     - target number
   * - 11:6
     - ack0_seq
     - echoed seq
   * - 12
     - ack0_epoch
     - echoed epoch
   * - 13
     - ack1_valid
     - second target acknowledgment present
   * - 18:14
     - ack1_target
     - target number, never equal to ack0_target
   * - 24:19
     - ack1_seq
     - echoed seq
   * - 25
     - ack1_epoch
     - echoed epoch
   * - 26
     - link_valid
     - link-level field present
   * - 27
     - link_retry
     - 0 acknowledge every flit up to and including link_lseq, 1 retry from link_lseq
   * - 35:28
     - link_lseq
     - link sequence number
   * - 36
     - status_valid
     - target status update present
   * - 41:37
     - status_target
     - target number
   * - 43:42
     - status
     - 0 ready, 1 warning, 2 busy, 3 taken as busy
   * - 63:44
     - 
     - ignored

Target acknowledgments
----------------------

Each target acknowledges its operations in the order it received them,
echoing seq and epoch. Link rx keeps an expected sequence number per target
and handles each acknowledgment of a target of its own port as follows, with
d = (seq - expected) mod 64.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - epoch differs from the current epoch
     - dropped (a resend after a mesh reset)
   * - d = 0
     - counted: expected advances by one
   * - 1 <= d <= 31
     - dropped, ``IRQ_STATUS.ACK_AHEAD`` set (protocol error)
   * - 32 <= d <= 63
     - dropped (a repeated or late acknowledgment)
   * - target not served by this port, whatever its epoch
     - dropped, ``IRQ_STATUS.ACK_AHEAD`` set
   * - both acknowledgments of one flit name one target
     - the second is dropped, ``IRQ_STATUS.ACK_AHEAD`` set

The counted acknowledgments of a target reach the mesh domain as a count, so
an acknowledgment is seen by the collector a few mesh cycles after it arrives.
Status updates take effect in the mesh domain in the same way: warning selects
the target's reduced rule set and busy stops new flits to it. Flits already
pushed toward the link, at most eight for each target, are still sent. A
status update that names a target not served by the port, or one at or beyond
T, is ignored.

Link-level retry
----------------

Link tx numbers its flits with an 8-bit lseq and keeps each sent flit in the
replay buffer at that address. At most 255 flits are unacknowledged: with 255
outstanding, link tx sends nothing new until a link acknowledgment arrives. A
link acknowledgment of lseq n releases every flit up to n. A retry request for
lseq n, where n is an unacknowledged flit, stops new flits, releases every
flit before n, and resends every flit from n to the last one sent, in order.
The first replayed flit leaves at most 6 link cycles after the receive flit
that carries the request is at the port, provided a transmit credit is held.
A retry request that arrives during a replay restarts the replay from its own
n. A retry or acknowledgment for a number outside the unacknowledged window is
ignored and sets ``IRQ_STATUS.LINK_ERROR``. Every flit, replayed or new, takes
one transmit credit. The far end must treat a retry from n as the
acknowledgment of n-1 and never acknowledge a flit that a retry has released,
because such an acknowledgment lies outside the window.

Rate limiters
-------------

Each target has its own limiter with two rule sets, normal and reduced. The
reduced set applies while the target reports warning. Each set holds a
minimum gap G and three rules (N1, W1), (N2, W2), (N3, W3). A new flit may be
scheduled for the target only when all of the following hold:

- the target does not report busy and is not being flushed;
- G = 0, or no flit of the target is between the scheduler and the link port
  and at least G mesh cycles have passed since the last flit of the target
  was seen sent;
- for each rule with N > 0: the flits of the target seen sent in the last W
  mesh cycles, plus those between the scheduler and the link port, number
  fewer than N.

"Seen sent" means that link tx has sent the flit and the mesh domain has seen
that through the crossing. Spacing at the link port is therefore at least G
mesh cycles, and no window of W cycles at the port holds more than N flits.
A rule with N = 0 is disabled. At reset every gap and rule is 0, so a limiter
permits every flit.

Registers
---------

Registers are reached over AHB-Lite with 32-bit accesses to word addresses.
Each access is carried to the mesh domain and back, so it inserts wait
states. An access with ``hsize`` other than word, or any access while the mesh
domain is in reset, gets a two-cycle error response and has no effect.
Reserved addresses read zero and ignore writes. Unused bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x44564D50
     - identification
   * - 0x0004
     - CONFIG
     - RO
     - 
     - [7:0] NUM_TARGETS, [15:8] QUEUE_DEPTH, [23:16] SYNC_SLOTS, [31:24] tracker entries minus one (255)
   * - 0x0010
     - TARGET_ENABLE
     - RW
     - 0
     - [T-1:0] one bit per target
   * - 0x0014
     - TARGET_COMPUTE
     - RW
     - 0
     - [T-1:0] 1 for a compute-die target
   * - 0x0018
     - FLUSH
     - RW
     - 0
     - [T-1:0] write 1 to start a flush of the target's queue; reads 1 until it completes; writing 0 has no effect
   * - 0x0020
     - IRQ_STATUS
     - W1C
     - 0
     - [0] ACK_AHEAD port 0, [1] ACK_AHEAD port 1, [2] LINK_ERROR port 0, [3] LINK_ERROR port 1, [4] BAD_OPCODE, [5] REQ_OVERRUN, [6] CREDIT_OVERRUN
   * - 0x0024
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; ahb_irq is high while a bit is set in both IRQ_STATUS and IRQ_ENABLE
   * - 0x0028
     - TARGET_STATUS0
     - RO
     - 0, kept through a mesh reset
     - two bits per target 0 to 15 as last reported (0 ready, 1 warning, 2 busy), a report of 3 reads 2
   * - 0x002C
     - TARGET_STATUS1
     - RO
     - 0, kept through a mesh reset
     - the same for targets 16 to 23
   * - 0x0030
     - OPS_ACCEPTED
     - RO
     - 0
     - count of accepted requests, wraps
   * - 0x0034
     - OPS_COMPLETED
     - RO
     - 0
     - count of completions sent, wraps
   * - 0x0038
     - TRACKER_STATUS
     - RO
     - 0x00010100 (256 free, list empty)
     - [8:0] free entries, [16] fanout list empty
   * - 0x0040
     - ENTRY_SELECT
     - RW
     - 0
     - [7:0] entry read by the next four registers
   * - 0x0044
     - ENTRY_SENT
     - RO
     - 
     - sent mask of the selected entry, bits [T-1:0]
   * - 0x0048
     - ENTRY_IDS
     - RO
     - 
     - [11:0] txn_id, [22:12] src_id of the selected entry
   * - 0x004C
     - ENTRY_ACK
     - RO
     - 
     - ack mask of the selected entry, bits [T-1:0]
   * - 0x0050
     - ENTRY_STATE
     - RO
     - 0 (every entry free)
     - [1:0] 0 free, 1 queued, 2 done, 3 waiting to free; [8:4] pending count; [12] SYNC
   * - 0x0100 + 0x20 t
     - LIMIT_GAP(t)
     - RW
     - 0
     - [9:0] normal gap G, [25:16] reduced gap G, in mesh cycles
   * - 0x0104 + 0x20 t + 4 i, i = 0 to 2
     - LIMIT_NORMAL(t, i)
     - RW
     - 0
     - [3:0] N, [25:16] W (mesh cycles) of normal rule i+1
   * - 0x0110 + 0x20 t + 4 i, i = 0 to 2
     - LIMIT_REDUCED(t, i)
     - RW
     - 0
     - [3:0] N, [25:16] W of reduced rule i+1
   * - 0x011C + 0x20 t
     - QUEUE_STATUS(t)
     - RO
     - 0
     - [5:0] enqueue position, [13:8] send position, [21:16] acknowledge position, [29:24] acknowledgment count seen

N is at most 8 in every rule. A value above 8 is taken as 8 and reads back as
written.

The four ENTRY registers read one capture of the selected entry. A read of
any of them that finds no capture, or finds one that it has already returned,
starts a new capture and waits for it. A write to ENTRY_SELECT discards the
capture.

Ordering
--------

Operations are accepted one per mesh cycle and take a tracker entry each.
Fanout queues them in allocation order, one operation at a time: it takes the
target set, puts the operation into the queue of every target of the set, and
waits while any of those queues is full. Each target's queue is first in,
first out, so every target receives the operations queued to it in allocation
order, and acknowledges them in that order.

A SYNC waits at the head of the fanout list until one of the four sync slots
is free. When fanout queues it, its target set, pending count and queue
positions are taken from the queues at that moment, after every older
operation is queued. The SYNC retires once every target of its set has
acknowledged it, which means that target has acknowledged every older
operation. An operation or SYNC with an empty target set retires when fanout
reaches it.

Retirement sets the entry's done state. The completion is sent later, under
completion credits, and an entry returns to the free list only when its
completion has been sent and every queue that held it has released it.

With a completion credit held and no other completion waiting, the completion
of a SYNC leaves at most 16 mesh cycles after the receive flit that carries the
SYNC's last acknowledgment is at the link port. The figure is the sum of the
link rx register and count update (3 link cycles), the count's synchronizer
and decode (3 mesh cycles), the two-cycle sync retirement, the completion pick
(2 mesh cycles), the sent-mask read of the IDs (3 mesh cycles) and the output
register, with one mesh cycle for the phase of the two clocks. Each completion
that leaves ahead of it adds one mesh cycle.

Throughput
----------

A broadcast to all T targets takes H link cycles at full rate, because each
link port sends one flit per link cycle to the targets of its half.

A queue place is held from fanout until the target's acknowledgment has been
collected. That time is the round trip at the pins plus the proxy's own time.
The round trip at the pins is counted from the link cycle in which a flit is
on the transmit pins to the link cycle in which its acknowledgment is on the
receive pins. The own time covers fanout to the transmit pins and the receive
pins to the queue release. Broadcasts keep full rate while the slowest
target's round trip at the pins is at most QUEUE_DEPTH x H link cycles less
the own time. Above that bound a broadcast takes (round trip + own time) /
QUEUE_DEPTH link cycles.

The own time depends on the collector. Acknowledgments of one operation that
arrive apart are taken one at a time, one take per bank and mesh cycle, and
the bank is chosen by bit 0 of the entry, so the own time rises when the
entries of a stream fall into one bank. The figures below were measured
with the other targets' round trips 4 link cycles apart below the slowest
one, which is the last target of link port 1 unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - T = 12
     - T = 16
   * - own time, link cycles
     - 79
     - 62
   * - round-trip bound at the pins, link cycles
     - 113 (103 ns)
     - 194 (176 ns)
   * - broadcast at the bound, link cycles
     - 6.00
     - 8.00
   * - broadcast at the bound, slowest target in the middle of link port 1
     - 6.00
     - 8.00
   * - broadcast with every target at twice the bound, link cycles
     - 8.03
     - 13.19
   * - (2 x bound + own time) / QUEUE_DEPTH, link cycles
     - 9.53
     - 14.06

The figures come from the workload run of the testbench, built at 12 target
slots and at 16 with NUM_TARGETS defined as 16. The run measures the own time
as the longest gap at the pins between an acknowledgment of the slowest target
and its flit one queue turn later, with that target at QUEUE_DEPTH x H. A
broadcast at the bound must take at most 1.02 x H link cycles. At twice the
bound it must take at most 1.02 times (2 x bound + own time) / QUEUE_DEPTH,
and at least 2 x bound / QUEUE_DEPTH, since no place is released before its
round trip.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two acknowledgments for one entry in one cycle (two targets)
     - both are taken by one masked write of the ack mask, and the pending count drops by two
   * - allocation clear of an entry's ack mask and a collector write to the same bank in one cycle
     - the collector write goes first and the clear waits; the clear goes first once it has waited a cycle or another clear of that bank arrives; a waiting clear is written in the first cycle in which the bank takes nothing, so it is written at most two cycles after allocation
   * - allocation write and a scheduler read of the payload macro in one cycle
     - the scheduler reads and the write waits in a one-entry buffer; the waiting write goes first when a new allocation arrives or when it has waited one cycle, so every write is issued at most two cycles after allocation, before the earliest read of its entry
   * - both schedulers want the payload macro in one cycle
     - they alternate, port 0 first after reset
   * - a register write to TARGET_ENABLE, TARGET_COMPUTE or a limiter while traffic flows
     - takes effect for operations that fanout queues, and flits that a scheduler picks, from the second mesh cycle after the write; operations already queued are still sent
   * - a retry request during replay
     - the replay restarts from the new number
   * - a SYNC queued while a target is being flushed
     - if fanout queues the SYNC before the flush starts, its position lies in the flushed range and the flush counts it as acknowledged; if after, the SYNC is queued behind the flush position and waits for a real acknowledgment; either order is allowed
   * - a FLUSH write for a target already being flushed
     - no effect
   * - a SYNC at the head of the fanout list with every sync slot in use
     - fanout waits; operations behind it wait too
   * - a completion ready with no completion credit
     - waits; the entry stays allocated, so no credit is granted for it
   * - an acknowledgment of an operation sent before a link reset arrives after the reset
     - counted if its number is the expected one, because the target did receive the operation; the operation may still be sent again after the rewind, and the second acknowledgment is dropped as a repeat. A queue place is released only once the scheduler has pushed its operation again since the last rewind. The flit may still wait in the transmit FIFO for a credit, with its own copy of the DVM bits, so the entry can be freed and reused before the resend leaves
   * - two targets of one bank pop in one cycle, and that bank's ack-mask port is taken by an allocation in the next
     - the collector's candidate for the next cycle is prepared again from the heads after the pop, so an entry already released is never written or released twice

Flushing a target
-----------------

A flush counts every operation in the target's queue as acknowledged. It is
the only way to complete operations of a target that no longer answers. The
mesh side stops scheduling the target, takes the queue's enqueue position P as
the flush position, and sends a flush marker through the port's transmit FIFO
in order with the flits. Flits of the target already pushed toward the link,
at most eight, are still sent ahead of the marker. When link tx reaches the marker it numbers the
target's next flit P, and link rx sets the target's expected number to P, so
acknowledgments of flushed operations, late or repeated, are behind the
window and dropped. The target's count then moves to P, the collector
releases the flushed entries, and the flush completes in the mesh domain when
the count seen there equals P. The target is scheduled again after that. A
link reset during a flush sends the marker again. No flit is sent for the
marker.

A target must not be flushed again until the traffic sent before its previous
flush has drained (one longest round trip after that flush completes). A flit
or acknowledgment delayed past two flushes can lie ahead of the moved window
and would set ``IRQ_STATUS.ACK_AHEAD``.

Reset of one domain
-------------------

Each domain's reset is asserted asynchronously at its port and released
through a synchronizer. A second mesh reset must not be applied until the
traffic sent before the first has drained (one longest round trip), because the
epoch has one bit and an acknowledgment delayed across two mesh resets would
carry the current epoch again.

An AHB-Lite access whose address phase falls after fab_rst_n has risen but
before the fabric domain's reset handshake has completed is held with wait
states and carried out once the handshake completes. While fab_rst_n is low,
ahb_hreadyout is high and no transfer is taken, as AHB-Lite requires. Every crossing has a reset handshake: a domain
entering reset signals each partner domain, which clears its own side of the
crossing, ignores the crossing's inputs and acknowledges, and the domain stays
in reset until every acknowledgment has arrived. The table gives what survives.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - fab_rst_n alone
     - an AHB access in flight is dropped without a response; the mesh side abandons a register access already started (a write may or may not have taken effect); registers keep their values
   * - mesh_rst_n alone
     - tracker, queues, limiters and registers other than TARGET_STATUS return to reset values, and TARGET_STATUS keeps the last report, which still governs scheduling; no request credit is granted; AHB accesses get an error response; the link side empties its FIFO side, restarts every target's sequence numbers and counts at 0 and toggles the epoch, also when a link reset overlaps it, so acknowledgments of old operations are dropped; link sequence numbers and the replay buffer are kept
   * - link_rst_n alone
     - link sequence numbers, the replay buffer, transmit credits and target status (ready) restart; target sequence numbers, expected numbers and the epoch are kept; the mesh side stops pushing, empties its FIFO side, takes all counted acknowledgments and rewinds each queue of the two ports from the send position to the acknowledge position; link tx numbers each target's next flit from its expected number, so unacknowledged operations are sent again with their original numbers
