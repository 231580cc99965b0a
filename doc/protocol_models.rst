Protocol models
===============

The ordering and replay rules of the proxy are checked on two Murphi models
before the RTL is trusted. The message model (``model/murphi/dvmp_messages.m``)
follows every message between the requester, the mesh units, link tx and rx,
the far end of the link and the targets. The pipeline model
(``model/murphi/dvmp_pipeline.m``) follows the mesh tables cycle by cycle. Both
are checked exhaustively with rumur. A message or table state that a rule does
not expect is an error, and deadlock detection treats a state with no enabled
rule as an error.

Message model
-------------

The model holds one link port with two targets, three tracker entries and
queues of depth 2. Target sequence numbers are taken mod 4 with the window
rule of the interface specification scaled to that size (d = 0 counted, d = 1
ahead, d = 2 or 3 behind). Link sequence numbers are taken mod 4 with at most 3
flits unacknowledged, so the window is one less than the modulus as in the
design.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Design value
   * - targets (one port)
     - 2
     - 16 on two ports
   * - tracker entries
     - 3
     - 256
   * - queue depth, sequence numbers
     - 2, mod 4
     - 32, mod 64
   * - link sequence numbers, window
     - mod 4, 3
     - mod 256, 255
   * - sync slots
     - 1
     - 4
   * - transmit FIFO entries
     - 2
     - 3 (pushed while at most 2 wait)
   * - requests in one run
     - 2 (operation or SYNC each)
     - unbounded
   * - faults in one run
     - 1
     - unbounded
   * - enable changes in one run
     - 1, from any of the 4 start settings
     - unbounded

The requester issues operations and SYNCs. Fanout takes the target set when
it queues an entry (enabled targets, and for a SYNC also every target whose
queue is not empty) and waits for a full queue or a busy sync slot. The port
scheduler pushes one FIFO entry for every target whose next unsent tag is the
same entry. Link tx numbers each flit with the target's next sequence number,
the epoch and the next link sequence number, and keeps it for replay. The far
end accepts flits in link order, hands each to its target, returns a target
acknowledgment and, at a time of its choosing, a link acknowledgment. Link rx
applies the window rule, the collector pops counted entries and the sync slot
marks a target once its count has passed the SYNC's position.

One fault may occur in a run, at any point: a corrupted flit (the far end
requests a retry), a link reset, a mesh reset or a flush of one target. A link
reset drops every link-level message in flight and, for each target, either
drops or keeps its acknowledgment in flight (lost or late). A mesh reset keeps
the link and the far end and toggles the epoch. A rule that ends the faults
can fire at any time, so the liveness check below is made with no further
fault.

Ghost state records, for every entry and target, whether the target has
performed the operation and whether a flush has counted it. A flit whose
entry has been freed, or that was sent before a mesh reset, no longer sets
these records when it arrives.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - completion only after every target of the set performed it or a flush counted it
     - assertion at the completion
   * - SYNC completion only after every older operation, on any target, was performed or flushed
     - assertion at the completion
   * - per-target order of delivery (no operation performed ahead of an older one of the same target)
     - assertion at the target
   * - no operation counted twice, flushed or not
     - assertion at the collector pop
   * - no acknowledgment ahead of the window, no link acknowledgment or retry outside the window
     - assertion at link rx
   * - queue positions, link window, held bits within the target set
     - invariants
   * - every accepted request completes when targets answer
     - liveness (from every state a state with every entry free is reachable) and deadlock detection

Pipeline model
--------------

The pipeline model advances one mesh cycle per rule. Its inputs in each cycle
are a request (none, operation or SYNC), the rise of each target's
acknowledgment count as seen in the mesh domain (0, 1 or 2, never past the
send position) and a completion credit. It holds the tracker entries with
their states (free, fanout, queued, done, waiting to free), pending counters
and held bits, the free list, the fanout list, two target queues with
enqueue, send, acknowledge and count positions, one sync slot with positions,
marks and remaining count, one collector candidate per bank, the sent and ack
mask words and the scheduler's round-robin pointer. Entries are banked by
entry bit 0 as in the design.

The stalls and bypasses are those of the plan and the interface
specification:

- fanout waits while a queue is full or, for a SYNC, while the sync slot is in use;
- the payload macro takes one access a cycle, so an ingress write holds off the scheduler read;
- the allocation clear of an ack mask word takes the bank's port, and the collector write of that bank waits a cycle;
- the collector takes, for each bank, the candidate prepared a cycle earlier from the registered queue heads;
- the sync lane marks and decrements in the first cycle after a count change and retires on the zero test in the second;
- an entry returns to the free list only after its completion is sent and every queue has released it.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - targets, all enabled
     - 2
   * - tracker entries, banks
     - 3, 2
   * - queue depth, positions
     - 2, mod 4
   * - sync slots
     - 1
   * - requests in one run
     - 6

The checks are ownership (an entry is in exactly one of the free list, the
fanout list or the queued states, the held bits match the queue contents, and
no entry is freed while a queue or collector candidate names it), data (the
completion carries the IDs written at allocation, and no completion is sent
twice), order (the scheduler never sends an entry to a target ahead of an
older one), the two-cycle bound (a SYNC retires within two cycles of the
count passing its position on its last target) and liveness as in the message
model.

What the models leave out
-------------------------

Both models were cut to the sizes above so that each run ends within five
minutes. With two faults in one run the message model explored 7.1 million
states and had not finished the liveness check when the five-minute limit
ended it. With three requests and one fault it had explored 9.7 million states
after three minutes. Findings 2 and 3 below need two faults and were found at
those larger sizes before the cut.

The message model leaves out:

- a second port and target numbers of the other port;
- rate limiters, target status (busy, warning) and transmit credits;
- request and completion credits (the requester is gated by free entries only);
- the timing of the count crossing (the count is taken one step at a time and the sync slot marks in the same step);
- loss of a receive flit outside a link reset, which has no recovery but a flush;
- more than one fault, two requests or one enable change in one run.

The pipeline model leaves out resets, flushes, enable changes, the second
port, the transmit FIFO (a push is always accepted) and link timing (the count
input stands for it).

Running the models
------------------

``make -C model/murphi`` generates each verifier with rumur (two threads,
deadlock detection on states with no enabled rule), compiles it with
``cc -O2 -mcx16`` and runs it with a time-out of 300 s. A verifier that reports
an error, stops without reporting "No error found" or reaches the time-out
fails the make. The logs and verifiers are written to ``build/model/``. The
figures below are from one run of ``make -C model/murphi all`` on the models as
committed with this document.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
   * - dvmp_messages
     - 318 bits
     - 827,850
     - 3,609,610
     - 35 s
   * - dvmp_pipeline
     - 201 bits
     - 36,365
     - 209,596
     - 5 s

``make -C model/murphi broken`` makes three copies in ``build/model/``, each
with one rule broken, and fails unless every copy is caught. All three were
caught in the same run.

.. list-table::
   :header-rows: 1

   * - Copy
     - Rule broken
     - Check that fired
   * - messages_uncounted_window
     - link rx counts an acknowledgment without the expected-number test
     - completion before a target acknowledged
   * - pipeline_early_free
     - an entry is freed without waiting for its queues to release it
     - entry freed while the collector holds it
   * - pipeline_slow_sync
     - the sync lane's zero test waits two more cycles
     - sync retires later than two cycles after its last acknowledgment

Findings
--------

Each finding below is a counterexample found by one of the models, with the
rule the model now follows. The traces are shortened to the steps that
matter. Positions and sequence numbers are those of the small models.

1. A late acknowledgment counted after a link-reset rewind (message model).

   ::

      TLBI in entry E1 to target 0, flit seq 0 sent, target 0 acknowledges seq 0
      link reset; the acknowledgment is kept in flight
      rewind: send position 0, next seq 0, expected 0
      acknowledgment seq 0 arrives: d = 0, counted, expected 1
      collector pops E1: acknowledge position 1, send position 0

   The acknowledge position passes the send position, and the scheduler would
   then send the popped tag again. Counting only numbers sent since the rewind
   is not enough, because with two entries queued a late acknowledgment of
   seq 1 then arrives with d = 1 and sets ``ACK_AHEAD``. Rule adopted: link rx keeps,
   for each target, the number after the highest one issued since the last
   mesh reset or flush marker (a link reset keeps it). An acknowledgment is
   counted only when d = 0 and a flit with that number has been sent since the
   rewind. One whose number lies between the expected number and that mark is
   dropped as late without an error, and ``ACK_AHEAD`` is set only beyond it.

   The specification settles this case differently, and the RTL follows the
   specification: a late acknowledgment whose number is the expected one is
   counted, because the target did receive the operation, and a queue place is
   released only once the scheduler has pushed its operation again since the
   last rewind ("DVM message proxy interface", section Where requests meet).
   The operation may be sent again, and its second acknowledgment is dropped as a
   repeat. The message model still checks its own rule, not this one, so the
   specification's rule rests on the testbench (``test=late_acks``,
   ``test=reset_link``) alone.

2. An acknowledgment from two mesh resets back (message model, two faults).

   ::

      flit seq 0 in epoch 0 sent to target 0, its acknowledgment in flight
      mesh reset: epoch 1; mesh reset: epoch 0, expected 0, nothing sent
      acknowledgment seq 0, epoch 0 arrives: matches the current epoch

   The one-bit epoch cannot tell this acknowledgment from a current one. Here it
   sets ``ACK_AHEAD``, and with a new operation outstanding it would be counted
   for that operation. Rule adopted: the link side holds its acknowledgment of
   a mesh reset until the previous epoch has drained, that is, until every
   flit of the previous epoch has been link acknowledged and no acknowledgment
   of it can still arrive (a wait of the longest acknowledgment round trip).

   The specification makes this a rule of use instead: a second mesh reset is
   not applied until the traffic of the first has drained ("DVM message proxy
   interface", section Reset of one domain). The proxy does not hold its
   handshake, and the model's rule is not in the RTL.

3. A second flush ahead of a late acknowledgment (message model, two faults).

   ::

      flit seq 0 to target 0 sent, not yet delivered
      flush: marker at position 1, expected 1, flush completes
      two operations queued, flush: marker at position 3, expected 3
      flit seq 0 delivered, acknowledgment seq 0: d = 1, ACK_AHEAD

   Each flush moves the expected number forward without acknowledgments, so a
   flit or acknowledgment from before the first flush comes back inside the
   window after the second. In the design this takes flushes that move the
   number by 32 or more in total while such a flit is in flight. Rule adopted:
   a target is flushed again only after every flit and acknowledgment of it
   from before its previous flush has drained. The proxy cannot see this, so
   it is a rule of use for software and the far end.

4. A link acknowledgment after a retry of the next number (message model).

   ::

      flits lseq 0 and 1 sent; lseq 0 accepted by the far end
      lseq 1 corrupted: far end sends retry from 1, then acknowledge 0
      retry from 1 releases lseq 0; acknowledge 0 lies outside the window

   A retry from n releases every flit before n, so a later acknowledgment of
   n-1 sets ``LINK_ERROR``. Rule adopted: the far end takes a retry from n as
   its acknowledgment of n-1 and never acknowledges a number twice. This is a
   requirement on the far end, and the proxy keeps the error.

5. A stale collector candidate (pipeline model).

   ::

      cycle k:   collector pops SYNC entry 2 (bank 0) from both queues and its
                 completion is sent; the bank 0 candidate is prepared from the
                 registered heads, which still show entry 2
      cycle k+1: a request allocates entry 0, whose clear takes bank 0's port,
                 so the candidate is kept, and entry 2 returns to the free list

   The candidate still names a free entry. If that entry is allocated again,
   the collector works on an entry it did not select from the new contents.
   Rule adopted: a queue popped in a cycle does not supply the candidate
   prepared in that cycle.

Decisions where the specification is silent
-------------------------------------------

- The send position of a flushed target is set to the flush position when the
  flush completes. During the flush it can lie behind the acknowledge position,
  and a link reset during the flush rewinds it to the acknowledge position.
- A flush completes when the count seen in the mesh domain and the acknowledge
  position both equal the flush position, even if the marker is still in the
  FIFO. Flits of the target pushed after that follow the marker, so they are
  numbered from the flush position.
- Receive flits are lost only across a link reset. Link-level fields sent
  before a link reset never arrive after it, while target acknowledgments can.
- The far end requests a retry from its expected number on every corrupted
  flit and drops every flit whose link sequence number is not the expected
  one. The proxy has no replay timer, so a far end that sent one retry per
  error burst could leave a corrupted replay unanswered.
- A SYNC must wait for every older operation on any target, not only on the
  targets of its own set. The set rule (enabled targets and every target whose
  queue is not empty) gives this, and the model checks it in this form.
- In the message model a free entry is allocated in any order, which covers
  every free-list order.

Testbench cases
---------------

Each finding gives one case for the top-level testbench. Each case ends with
``OPS_ACCEPTED`` equal to ``OPS_COMPLETED``, one completion on
``mesh_rsp_flit`` for each request with its own ``txn_id`` and ``src_id``, and
the ``IRQ_STATUS`` bits given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - late acknowledgment after a link reset (1)
     - ``TARGET_ENABLE`` = target 0 only. Two TLBIs on ``mesh_req_flit``. The far end takes both flits (seq 0 and 1) on ``link0_tx_flit`` and holds their acknowledgments. ``link_rst_n`` is pulsed. After the reset the far end returns the acknowledgment of seq 1, then of seq 0, before the replayed flits leave, and later acknowledges the replayed flits.
     - The replayed flits carry seq 0 and 1. ``ACK_AHEAD`` stays 0. ``QUEUE_STATUS(0)`` never shows the acknowledge position ahead of the send position. Each TLBI completes once, after its replayed flit is acknowledged or after its late acknowledgment with d = 0.
   * - two mesh resets with an acknowledgment in flight (2)
     - One TLBI to target 0, and the far end holds its acknowledgment. ``mesh_rst_n`` is pulsed, the held acknowledgment (seq 0, old epoch) is returned, and a second pulse follows once the traffic of the first has drained. A new TLBI is then sent.
     - The held acknowledgment is dropped, ``ACK_AHEAD`` stays 0 and the new TLBI completes only after its own acknowledgment. Two pulses before the drain, as in the finding, are a forbidden input ("DVM message proxy interface", section Reset of one domain) and are not run.
   * - flush with a late acknowledgment (3)
     - One TLBI to target 1, acknowledgment held. ``FLUSH`` bit 1 is written and polled until it reads 0. The held acknowledgment is then returned.
     - The flush completes the TLBI without an acknowledgment. The late acknowledgment is dropped, ``ACK_AHEAD`` stays 0 and the count in ``QUEUE_STATUS(1)`` does not move. A second flush is started only after the drain, as stated in finding 3.
   * - retry followed by an acknowledgment of the number before it (4)
     - Two flits sent on ``link0_tx_flit``. The far end sends a retry from lseq 1, then a link acknowledgment of lseq 0.
     - The replay starts from lseq 1 within 6 link cycles. ``LINK_ERROR`` port 0 is set by the acknowledgment and nothing else changes. Both operations complete.
   * - allocation in the cycle after the last pop of an entry (5)
     - ``TARGET_ENABLE`` = targets 0 and 1. TLBIs and SYNCs at one request a cycle, with ``mesh_rsp_lcrdv`` granted continuously and both targets acknowledging each flit in the same link cycle, so that allocations of each bank fall in the cycle after the collector's last pop of an entry of that bank.
     - ``ENTRY_STATE`` of every entry returns to free. No entry is reused before its completion is sent, and every completion names the entry and IDs of its own request. An RTL assertion checks that no collector candidate names a free entry.
